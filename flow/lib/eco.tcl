source [file dirname [info script]]/common.tcl
source $flow_root/flow/$flow_block/setup.tcl
load_stage route

# master, location and orientation of every instance, by name
proc cell_states {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# A master change within one cell family is a swap of threshold voltage, any other a
# resize.
proc cell_family {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master ""]
}

proc cell_change {before after} {
  if {$before eq ""} {
    return added
  }
  if {$after eq ""} {
    return removed
  }
  set old [lindex $before 0]
  set new [lindex $after 0]
  if {$old ne $new} {
    return [expr {[cell_family $old] eq [cell_family $new] ? "swapped" : "resized"}]
  }
  if {$before ne $after} {
    return moved
  }
  return ""
}

# one step of the ECO, run at the top level, with each instance that it changed kept
# for the change list
set eco_changes {}
proc eco_step {step script} {
  set before [cell_states]
  uplevel #0 $script
  set after [cell_states]

  set counts [dict create added 0 removed 0 resized 0 swapped 0 moved 0]
  set names [lsort -unique [concat [dict keys $before] [dict keys $after]]]
  foreach name $names {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : ""}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : ""}]
    set change [cell_change $old $new]
    if {$change ne ""} {
      dict incr counts $change
      lappend ::eco_changes [list $step $change $name \
        [expr {$old eq "" ? "-" : [lindex $old 0]}] [expr {$new eq "" ? "-" : [lindex $new 0]}]]
    }
  }
  report_value "eco_$step" [join [lmap {change count} $counts {list $change $count}] ", "]
}

# the SLVT cell of the same footprint, none where the cell is SLVT or has no twin
proc slvt_twin {name} {
  set faster [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL]]
  if {$faster eq "NULL" || [$faster getName] eq $name} {
    return ""
  }
  return $faster
}

# the driver of every clock net with an input pin over the slew limit at the slow corner
proc swap_clock_drivers {limit} {
  set swapped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set pin [get_pins [$iterm getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$driver eq "" || $worst <= $limit} {
      continue
    }
    set faster [slvt_twin [[$driver getMaster] getName]]
    if {$faster ne ""} {
      # trunk buffers are kept from repair, not from a swap of the same footprint
      set kept [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $driver swapMaster $faster
      $driver setDoNotTouch $kept
      incr swapped
    }
  }
  report_value clock_drivers_swapped $swapped
}

# worst hold slack at any scene of the paths from and to one instance
proc instance_hold_slack {inst} {
  set hold inf
  set cell [get_cells [$inst getName]]
  foreach scene [sta::scenes] {
    foreach direction {-from -to} {
      foreach path [find_timing_paths $direction $cell -path_delay min -scenes [$scene name] \
          -group_path_count 1] {
        set hold [expr {min($hold, [get_property $path slack])}]
      }
    }
  }
  return $hold
}

proc late_scenes {} {
  set late {}
  foreach scene [sta::scenes] {
    if {![string match *ff [$scene name]]} {
      lappend late [$scene name]
    }
  }
  return $late
}

# The register that launches each setup miss at a late scene, up to 100 a scene. A swap
# is taken back where the hold slack from that register at any scene then falls below
# the margin.
proc swap_launch_registers {margin {setup_target 0.0}} {
  set swapped 0
  foreach scene [late_scenes] {
    foreach path [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 100 \
        -endpoint_path_count 1 -scenes $scene] {
      set start [get_property $path startpoint]
      if {[get_property $start is_port]} {
        continue
      }
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $start]]]
      set name [[$inst getMaster] getName]
      if {![[$inst getMaster] isSequential]} {
        continue
      }
      set faster [slvt_twin $name]
      if {$faster eq ""} {
        continue
      }
      $inst swapMaster $faster
      set hold inf
      foreach other [sta::scenes] {
        foreach early [find_timing_paths -from [get_cells [$inst getName]] -path_delay min \
            -scenes [$other name] -group_path_count 1] {
          set hold [expr {min($hold, [get_property $early slack])}]
        }
      }
      if {$hold < $margin} {
        $inst swapMaster [[ord::get_db] findMaster $name]
        report_value "launch_kept_[$inst getName]" [format "hold %.1f ps with SLVT" $hold]
      } else {
        incr swapped
      }
    }
  }
  report_value launch_registers_swapped $swapped
  return $swapped
}

# worst setup slack at the late scenes
proc late_setup_slack {} {
  set worst inf
  foreach scene [late_scenes] {
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -scenes $scene] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# The register that captures each setup miss at a late scene, up to 200 a scene, to SLVT
# for its shorter setup time. A swap is taken back where the hold slack of the paths to or
# from that register at any scene then falls below the margin.
proc swap_capture_registers {margin {setup_target 0.0}} {
  set swapped 0
  foreach scene [late_scenes] {
    foreach path [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 200 \
        -endpoint_path_count 1 -scenes $scene] {
      set end [get_property $path endpoint]
      if {[get_property $end is_port]} {
        continue
      }
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $end]]]
      if {![[$inst getMaster] isSequential]} {
        continue
      }
      set name [[$inst getMaster] getName]
      set faster [slvt_twin $name]
      if {$faster eq ""} {
        continue
      }
      $inst swapMaster $faster
      set hold [instance_hold_slack $inst]
      if {$hold < $margin} {
        $inst swapMaster [[ord::get_db] findMaster $name]
        report_value "capture_kept_[$inst getName]" [format "hold %.1f ps with SLVT" $hold]
      } else {
        incr swapped
      }
    }
  }
  report_value capture_registers_swapped $swapped
  return $swapped
}

# the block's own steps on the extracted wires of the routed database
read_timing extracted
report_corners routed
source $flow_root/flow/$flow_block/eco.tcl
connect_supplies
save_stage eco

# change list, one line an instance in the order of the steps
set list [open $flow_out/eco_changes.txt w]
puts $list [format "%-18s %-8s %-60s %-26s %s" step change instance old_master new_master]
foreach change $eco_changes {
  puts $list [format "%-18s %-8s %-60s %-26s %s" {*}$change]
}
close $list
report_value eco_cells_changed [llength $eco_changes]

# extraction drops the router's patches, so the database is written first
read_extraction $flow_out/eco.spef
report_corners eco
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
