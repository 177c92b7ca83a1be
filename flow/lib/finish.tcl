source [file dirname [info script]]/common.tcl
source $flow_root/flow/$flow_block/setup.tcl
load_stage route

# repair on extracted wires, routed again where cells changed
read_timing extracted
report_corners routed
run_hook routed

# A level that limits clock-pin slew has the driver of every clock net whose pins pass the
# limit at the slow corner swapped to the SLVT cell of the same footprint, which needs no
# new routing.
if {[info exists clock_pin_slew]} {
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
    if {$driver eq "" || $worst <= $clock_pin_slew} {
      continue
    }
    set name [[$driver getMaster] getName]
    set faster [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL]]
    if {$faster ne "NULL" && [$faster getName] ne $name} {
      $driver swapMaster $faster
      incr swapped
    }
  }
  report_value clock_drivers_swapped $swapped
}

# Setup misses that the repair left at the slow corner get the register that launches
# each of them swapped to the SLVT cell of the same footprint, which needs no new routing
# either. A swap is taken back where the hold slack from that register at any scene falls
# below the hold margin.
proc late_scenes {} {
  set late {}
  foreach scene [sta::scenes] {
    if {![string match *ff [$scene name]]} {
      lappend late [$scene name]
    }
  }
  return $late
}
set launch_swaps 0
foreach scene [late_scenes] {
  foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100 \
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
    set faster [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL]]
    if {$faster eq "NULL" || [$faster getName] eq $name} {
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
    if {$hold < $hold_margin} {
      $inst swapMaster [[ord::get_db] findMaster $name]
      report_value "launch_kept_[$inst getName]" [format "hold %.1f ps with SLVT" $hold]
    } else {
      incr launch_swaps
    }
  }
}
report_value launch_registers_swapped $launch_swaps

filler_placement $filler_cells
connect_supplies
check_placement -verbose
detailed_route -check_only -output_drc $flow_out/final_drc.rpt

# extraction drops the router's patches, so the database is written first
write_db $flow_out/final.odb
write_def $flow_out/final.def
write_verilog $flow_out/final.v

read_extraction $flow_out/final.spef
report_corners final
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
