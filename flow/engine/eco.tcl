# repair on extracted wires, routed again where cells changed
eco_step repair {run_hook routed}

# clock drivers to SLVT where a pin passes the slew at SS that keeps TT under 60 ps;
# a swap keeps the footprint, so nothing is routed again
eco_step clock_drivers {swap_clock_drivers $clock_pin_slew}

# launch registers of setup misses left by the repair to SLVT, unless hold from them
# then falls below the margin
eco_step launch_registers {swap_launch_registers $hold_margin}
