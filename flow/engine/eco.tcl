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

# The clock tree again after the register swaps and the second repair, which change its
# loads: the driver of each clock net with an input over the slew, and each clock buffer
# whose own output passes it, such as the SRAMs' clock buffers with one long wire to the
# SRAM, to SLVT. The slew is 3 ps under the constraints' clock-path limit of 70 ps, for
# the repair's working parasitics, which stand until the final extraction.
proc swap_clock_outputs {limit} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      if {![sta::is_clock $output] || [get_property $output slew_max] <= $limit} {
        continue
      }
      set faster [slvt_twin [[$inst getMaster] getName]]
      if {$faster ne ""} {
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $faster
        $inst setDoNotTouch $kept
        incr swapped
      }
    }
  }
  report_value clock_outputs_swapped $swapped
}
set clock_path_slew 67
eco_step clock_drivers_again {swap_clock_drivers $clock_path_slew; swap_clock_outputs $clock_path_slew}
