# repair on extracted wires, routed again where cells changed, to a setup margin above
# the flow's, since the final stage's filler and decap cells cost about 2 ps at SS
set eco_setup_margin 15
set setup_margin $eco_setup_margin
eco_step repair {run_hook routed}

# clock drivers to SLVT where a pin passes the slew at SS that keeps TT under 60 ps;
# a swap keeps the footprint, so nothing is routed again
eco_step clock_drivers {swap_clock_drivers $clock_pin_slew}

# launch registers of the paths still under the margin to SLVT, unless hold from them
# then falls below the hold margin
eco_step launch_registers {swap_launch_registers $hold_margin $eco_setup_margin}
