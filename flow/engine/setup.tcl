set design             rajgir_engine
set flow_netlist       [flow_env FLOW_NETLIST $flow_root/build/synth/engine/synth.v]
set flow_sdc           [flow_env FLOW_SDC $flow_root/constraints/engine.func.sdc]
set flow_shift_sdc     [flow_env FLOW_SHIFT_SDC $flow_root/constraints/engine.shift.sdc]
set tile_out           [flow_env FLOW_TILE_OUT [file dirname $flow_out]/tile]
set block_lefs         [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeram7_128x64.lef \
                         $tile_out/rajgir_tile.lef]
set block_libs         [list $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeram7_128x64.lib \
                         [list $tile_out/rajgir_tile_%s.lib $tile_out/rajgir_tile_%s_early.lib]]

# libraries and layers
set dont_use           {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*x*DC* *_ASAP7_75t_R}
set signal_layers      M2-M7
set clock_layers       M4-M7
set clock_wire_layer   M5
set top_route_layer    M7

# floorplan
set site               asap7sc7p5t
set row_height         0.27
set site_width         0.054
set utilization        0.62
set utilization_margin 0.04
set aspect_ratio       4.5
set core_margin        1.08
set tap_cell           TAPCELL_ASAP7_75t_L
set tap_distance       25

# macros: the tile row along the north edge, the SRAM row along the south edge
set tile_master        rajgir_tile
set tile_pattern       {u_tile\[?([0-9]+)\]?$}
set tile_count         8
set tile_channel       10.8
set tile_channel_limit 12.0
set tile_x_grid        0.432
set tile_y_grid        0.192
set sram_masters       {fakeram_256x64 fakeram7_128x64}
set bank_pattern       {u_bank\[?([0-9]+)\]?[./]}
set psum_pattern       {u_psum\[?([0-9]+)\]?[./]}
set queue_pattern      {u_aq\[?([0-9]+)\]?[./]}
set sram_halo          2.16
set sram_pin_layer     M4
# Partial-sum SRAMs 1 and 2 stand at the die's ends beside the tile row instead of under
# the channels of tiles 2-3 and 4-5: with them there, the wires of the middle units and
# the chain feeders crossed their columns and those of banks 2 and 5 (run 20).
set psum_end_west      {1}
set psum_end_east      {2}
# SRAMs whose pin edge faces away from the middle
set sram_pins_outward  {}
# Bank SRAMs moved outward from under their tile's centre, which their controllers also
# take: with the SRAMs of banks 2 and 5 there, the controllers straddled them and their
# wires crossed the SRAMs (run 24).
set bank_shift_banks   {2 5}
set bank_shift         20

# pins: the bus at the tiles' offsets, every other port on the south edge
set bus_layers         {M4 M6}
set bus_band_share     0.75
set port_layers        {M4 {M3 M5}}
set port_clearance     2.16

# power grid; the deck limits M6 and M7 to 0.64 um across, so the straps that stack
# through them are narrow and close, and the via arrays are spaced for V6 and V8. The
# stacks from M5 to M8 take one row of cuts, and three over the SRAMs, whose supply they
# carry: a full array under a 0.544 um M8 strap left an M6 pad across eight tracks at
# every M5 strap, a fifth of the only east-west layer over the SRAMs.
set grid_rails         {M1 M2}
set grid_straps        {M5 {width 0.12 spacing 0.072 pitch 2.7 offset 2.0}
                        M8 {width 0.544 spacing 0.5 pitch 5.4 offset 2.0}
                        M9 {width 0.544 spacing 0.5 pitch 5.4 offset 2.0}}
set grid_connects      {{M1 M2} {M2 M5} {M5 M8 {0.078 0.078} 1} {M8 M9 {0.114 0.114}}}
set supply_pin_layer   M9
set macro_grids        {
  tiles {cells rajgir_tile orient {R0} halo {0 0 0 0} straps {} connects {{M6 M9 {0.114 0.114}}}}
  srams {cells {fakeram_256x64 fakeram7_128x64} orient {R0 MY} halo {0 0 0 0} straps {} connects {{M4 M5} {M5 M8 {0.078 0.078} 3}}}
}

# scan: own chains after the tiles' chains on the scan ports
set scan_own_chains        24
set scan_port_offset       56
set scan_block_chains      7
set scan_max_length        1100
set scan_flop_pattern      {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$}
set scan_flop_replacement  {SDFHx\1_ASAP7_75t_\2}
set scan_keep_out          {u_core_reset.* u_apb_reset.*}
set scan_gate_cell         AND2x2_ASAP7_75t_L
set scan_no_end            {*_sync.meta*}

# placement
set place_density      0.70
set port_buffer_cell   BUFx2_ASAP7_75t_L

# clock tree: trunk cells, the trunk's distance below the tile clock pins and its longest
# unbuffered step, the skew limit of the trees under the branches, the slew that the tree
# aims at and that the routed repair holds (the constraints' clock-path limit), the slew
# at the slow corner above which a clock pin would pass the typical corner's 60 ps, and
# repair margins
set trunk_root_cell    BUFx16f_ASAP7_75t_L
set trunk_cell         BUFx12f_ASAP7_75t_L
set trunk_drop         2.0
set trunk_step         100.0
set clock_max_skew     40
set clock_max_slew     70
set clock_repair_slew  70
set clock_pin_slew     68
set setup_margin       10
set hold_margin        10

# routing
set route_adjustment   0.25
set filler_cells       {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_SL}

# pictures, drawn only at a few pixels a row or more
set picture_width      4000
