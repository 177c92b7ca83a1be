# repair on extracted wires, routed again where cells changed
eco_step repair {run_hook routed}

# the tile's clock pins meet the slew limit at TT without driver swaps, so only the
# launch registers of setup misses left by the repair go to SLVT
eco_step launch_registers {swap_launch_registers $hold_margin}
