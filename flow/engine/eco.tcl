# repair on extracted wires, routed again where cells changed, to a setup margin above
# the flow's, since the final stage's filler and decap cells cost about 2 ps at SS
set eco_setup_margin 15
set setup_margin $eco_setup_margin
# six rounds, each kept for any gain, and at the end of a narrow miss the clocks of late
# registers moved
set repair_rounds 6
set repair_keep_any_gain 1
eco_step repair {run_hook routed}

# Clock-path slew as sign-off reads it. The working extraction splits each wire into
# short pieces and counts no resistance in the via cuts, and OpenROAD's extraction with
# the kit's via resistances reads the long clock nets slower: 70.4 ps at SS at the input
# of one trunk buffer (clock_trunk_10) where the working extraction read 65.7 ps (run 25).
# The clock tree is therefore judged on OpenROAD's extraction of the design as it stands,
# written as DEF and read back as SPEF, which the timer then keeps until the next repair
# extracts again.
proc signoff_wires {tag} {
  set def $::flow_out/eco_$tag.def
  set spef $::flow_out/eco_$tag.spef
  write_def $def
  set lefs [list $::platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {L R SL} {
    lappend lefs $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs {*}$::block_lefs
  set ::env(WIRES_LEFS) $lefs
  set ::env(WIRES_DEF) $def
  set ::env(WIRES_RC) $::platform_dir/setRC.tcl
  set ::env(WIRES_RULES) $::platform_dir/rcx_patterns.rules
  set ::env(WIRES_SPEF) $spef
  exec openroad -no_splash -no_init -threads [flow_env FLOW_THREADS 8] \
    -exit $::flow_root/flow/lib/wire_extract.tcl > $::flow_out/eco_$tag.extract.log 2>@1
  read_spef $spef
  file delete $def
}

# the next larger buffer of a clock buffer that is SLVT already, none for other cells
set clock_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
proc larger_buffer {name} {
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_SL$} $name -> size]} {
    return ""
  }
  set index [lsearch -exact $::clock_buffer_sizes $size]
  if {$index < 0 || $index == [llength $::clock_buffer_sizes] - 1} {
    return ""
  }
  set larger [[ord::get_db] findMaster [lindex $::clock_buffer_sizes [expr {$index + 1}]]_ASAP7_75t_SL]
  return [expr {$larger eq "NULL" ? "" : $larger}]
}

# clock nets with an input pin over the limit, as {net driver worst-pin worst-slew}
proc clock_nets_over {limit} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [$iterm getName]
        }
      }
    }
    if {$driver ne "" && $worst > $limit} {
      lappend over [list $net $driver $worst_pin $worst]
    }
  }
  return $over
}

# The driver of each clock net with an input over the limit on OpenROAD's extraction goes
# to SLVT, or, if it is SLVT already, to the next larger buffer, which is then placed and
# routed; then the design is extracted and judged again, four times at most.
proc mend_clock_slew {limit} {
  for {set round 1} {$round <= 4} {incr round} {
    signoff_wires clock_$round
    set over [clock_nets_over $limit]
    foreach entry $over {
      lassign $entry net driver pin slew
      report_value "clock_slew_${round}_[$net getName]" [format "%s at %.1f ps, driven by %s (%s)" \
        $pin $slew [$driver getName] [[$driver getMaster] getName]]
    }
    if {![llength $over] || $round == 4} {
      report_value clock_slew_over_$round [llength $over]
      return [llength $over]
    }
    set changes {}
    set resized 0
    foreach entry $over {
      set driver [lindex $entry 1]
      set master [[$driver getMaster] getName]
      set faster [slvt_twin $master]
      if {$faster eq ""} {
        set faster [larger_buffer $master]
        if {$faster eq ""} {
          report_value "clock_slew_${round}_[$driver getName]" "no faster or larger cell for $master"
          continue
        }
        incr resized
      }
      lappend changes [list $driver $faster]
    }
    if {![llength $changes]} {
      report_value clock_slew_over_$round [llength $over]
      return [llength $over]
    }
    # a swap keeps the footprint; a larger cell is placed and its nets routed again
    if {$resized} {
      run_hook edits_open
    }
    foreach change $changes {
      lassign $change driver faster
      set kept [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $driver swapMaster $faster
      $driver setDoNotTouch $kept
    }
    if {$resized} {
      run_hook edits_done
    }
    report_value clock_slew_changed_$round "[llength $changes], $resized of them larger"
  }
}
set signoff_clock_slew 68
eco_step clock_slew {mend_clock_slew $signoff_clock_slew}

# the data paths repaired again on the mended tree
set repair_rounds 4
eco_step repair_clocked {run_hook routed_timing}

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

# the clock tree judged again on OpenROAD's extraction, after the last changes
eco_step clock_slew_final {mend_clock_slew $signoff_clock_slew}
