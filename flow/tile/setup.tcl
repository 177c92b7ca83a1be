set design             rajgir_tile
set flow_netlist       [flow_env FLOW_NETLIST $flow_root/build/synth/tile/synth.v]
set flow_sdc           [flow_env FLOW_SDC $flow_root/constraints/tile.func.sdc]
set flow_shift_sdc     [flow_env FLOW_SHIFT_SDC $flow_root/constraints/tile.shift.sdc]
set block_lefs         {}
set block_libs         {}

# libraries and layers
set dont_use           {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*x*DC* *_ASAP7_75t_R}
set signal_layers      M2-M6
set clock_layers       M4-M6
set clock_wire_layer   M5
set top_route_layer    M6

# floorplan
set site               asap7sc7p5t
set row_height         0.27
set site_width         0.054
set utilization        0.62
set utilization_margin 0.04
set aspect_ratio       0.65
set core_margin        1.08
set tap_cell           TAPCELL_ASAP7_75t_L
set tap_distance       25

# pins: the bus in a band along the north part, every other port on the south edge
set bus_layers         {M4 M6}
set bus_pin_step       {M4 3 M6 2}
set bus_corner_gap     2.0
set bus_band_share     0.6
set bus_register_pattern u_rbus*
set bus_band_slack     5.0
set port_layers        {M4 {M3 M5}}
set port_clearance     2.16

# power grid
set strap_m5           {width 0.12  spacing 0.072 pitch 1.8 offset 0.3}
set strap_m6           {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set grid_rails         {M1 M2}
set grid_straps        [list M5 $strap_m5 M6 $strap_m6]
set grid_connects      {{M1 M2} {M2 M5} {M5 M6}}
set supply_pin_layer   M6
set macro_grids        {}

# scan
set scan_own_chains        7
set scan_port_offset       0
set scan_block_chains      0
set scan_max_length        1100
set scan_flop_pattern      {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$}
set scan_flop_replacement  {SDFHx\1_ASAP7_75t_\2}
set scan_keep_out          {}
set scan_gate_cell         AND2x2_ASAP7_75t_L
set scan_no_end            {*_sync.meta*}

# placement
set place_density      0.70
set port_buffer_cell   BUFx2_ASAP7_75t_L

# clock tree and repair; the tight skew keeps the port registers near the mean arrival
# that the port budgets count from; the tree aims at the constraints' clock-path limit
# of 70 ps, and the ECO takes to SLVT the driver of each clock net with an input over
# 67 ps at SS, which leaves room for the sign-off extraction's differences
set clock_max_skew     15
set clock_max_slew     70
set clock_repair_slew  70
set clock_pin_slew     67
set setup_margin       10
set hold_margin        10

# routing
set route_adjustment   0.25
set filler_cells       {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_SL}

# pictures
set picture_width      1000
