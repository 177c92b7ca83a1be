# repair on extracted wires, routed again where cells changed
eco_step repair {run_hook routed}

# clock-net drivers to SLVT where an input pin of the net passes the slew at SS that the
# setup gives; a swap keeps the footprint, so nothing is routed again
eco_step clock_drivers {swap_clock_drivers $clock_pin_slew}

# launch registers of setup misses left by the repair to SLVT
eco_step launch_registers {swap_launch_registers $hold_margin}
