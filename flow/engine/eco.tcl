# repair on extracted wires, routed again where cells changed, to a setup margin above
# the flow's, since the final stage's filler and decap cells cost about 2 ps at SS
set eco_setup_margin 15
set setup_margin $eco_setup_margin
# six rounds, each kept for any gain, and at the end of a narrow miss the clocks of late
# registers moved
set repair_rounds 6
set repair_keep_any_gain 1
eco_step repair {run_hook routed}

# clock drivers to SLVT where a pin passes the slew at SS that keeps TT under 60 ps;
# a swap keeps the footprint, so nothing is routed again
eco_step clock_drivers {swap_clock_drivers $clock_pin_slew}

# launch registers of the paths still under the margin to SLVT, unless hold from them
# then falls below the hold margin; a round takes the worst path to each endpoint alone,
# so rounds follow while one swaps a register and a path stays under the margin, ten at
# most
for {set round 1} {$round <= 10} {incr round} {
  eco_step launch_registers_$round {set launch_swaps [swap_launch_registers $hold_margin $eco_setup_margin]}
  set late_slack [late_setup_slack]
  report_value launch_round_${round}_setup [format %.1f $late_slack]
  if {$launch_swaps == 0 || $late_slack >= $eco_setup_margin} {
    break
  }
}

# capture registers of the paths still under the margin to SLVT, unless hold to or from
# them then falls below the hold margin
eco_step capture_registers {swap_capture_registers $hold_margin $eco_setup_margin}
report_value capture_setup [format %.1f [late_setup_slack]]

# the data paths repaired again from the swapped registers, in up to four rounds
set repair_rounds 4
eco_step repair_again {run_hook routed_timing}
