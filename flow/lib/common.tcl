proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set ::flow_root     [flow_env FLOW_ROOT [pwd]]
set ::flow_block    [flow_env FLOW_BLOCK tile]
set ::flow_out      [flow_env FLOW_OUT $::flow_root/build/flow/$::flow_block]
set ::platform_dir  [flow_env FLOW_PLATFORM /opt/orfs/flow/platforms/asap7]
set_thread_count    [flow_env FLOW_THREADS 8]
file mkdir $::flow_out

proc run_hook {name} {
  set hooks $::flow_root/tools/pnr_hooks.tcl
  if {[file exists $hooks] && [info procs pnr_hook_$name] eq ""} {
    source $hooks
  }
  if {[info procs pnr_hook_$name] ne ""} {
    pnr_hook_$name
  }
}

# corners of the session, one name each, lower case as the timer knows them
proc flow_corners {} {
  return [string tolower [flow_env FLOW_CORNERS [flow_env FLOW_CORNER SS]]]
}

# a block's view of one corner: the file name holds %s for the corner
proc corner_file {pattern corner} {
  return [string map [list %s $corner %S [string toupper $corner]] $pattern]
}

proc read_libraries {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::block_lefs {
    read_lef $lef
  }

  set corners [flow_corners]
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  set lib_dir $::platform_dir/lib/NLDM
  foreach corner $corners {
    set ::corner_libraries($corner) {}
    set where [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set kit_corner [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE} {
        lappend ::corner_libraries($corner) [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*] 0]
      }
      lappend ::corner_libraries($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    }
    foreach lib $::corner_libraries($corner) {
      read_liberty {*}$where $lib
    }

    # a pair of views is read as late for setup and early for hold
    set ::late_libraries($corner) $::corner_libraries($corner)
    set ::early_libraries($corner) $::corner_libraries($corner)
    foreach lib $::block_libs {
      if {[llength $lib] == 2} {
        set late [corner_file [lindex $lib 0] $corner]
        set early [corner_file [lindex $lib 1] $corner]
        read_liberty {*}$where -max $late
        read_liberty {*}$where -min $early
        lappend ::late_libraries($corner) $late
        lappend ::early_libraries($corner) $early
      } else {
        set file [corner_file $lib $corner]
        read_liberty {*}$where $file
        lappend ::late_libraries($corner) $file
        lappend ::early_libraries($corner) $file
      }
    }
  }
}

proc read_wire_values {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use
}

proc read_constraints {} {
  read_sdc $::flow_sdc
  read_wire_values
  run_hook constraints
}

# Behind the tree the constraints are read once the wires have values, because port
# budgets count from the register nearest the mean clock arrival, which the wires move.
proc load_stage {stage} {
  read_libraries
  read_db $::flow_out/$stage.odb
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  if {[lsearch {floorplan pdn scan place} $stage] >= 0} {
    read_constraints
  } else {
    read_wire_values
  }
}

# the timer takes extracted wires only through a SPEF file
proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Scan shift is a mode of its own, with a scene at every corner of the session, so that
# hold repair also sees the shift constraints (ports held to 0 ps, chains on SI). The
# scenes come before the wires, which each scene takes its own copy of.
proc define_shift_mode {} {
  if {![info exists ::flow_shift_sdc] || $::flow_shift_sdc eq ""} {
    return
  }
  set_mode func
  set_mode shift
  foreach corner [flow_corners] {
    define_scene shift_$corner -mode shift \
      -liberty_min $::early_libraries($corner) -liberty_max $::late_libraries($corner)
  }
  set_mode func
}

proc read_timing {parasitics} {
  define_shift_mode
  switch $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted { read_extraction $::flow_out/extracted.spef }
  }
  set ::clock_tree_built 1
  read_sdc -mode func $::flow_sdc
  set_propagated_clock [all_clocks]
  if {[info exists ::flow_shift_sdc] && $::flow_shift_sdc ne ""} {
    read_sdc -mode shift $::flow_shift_sdc
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
  }
  run_hook constraints
}

# register clock arrivals at each corner, midway between early and late, as the port
# budgets count them
proc report_clock_arrivals {label} {
  if {[info procs ::clock_arrival::sinks] eq ""} {
    return
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict for {corner pins} [::clock_arrival::sinks $name] {
      set times [dict values $pins]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      report_value "${label}_${name}_latency_$corner" [format "%.1f to %.1f, mean %.1f, %d registers" \
        $low $high $mean [llength $times]]
      report_value "${label}_${name}_skew_$corner" [format %.1f [expr {$high - $low}]]
    }
  }
}

proc save_stage {stage} {
  write_db $::flow_out/$stage.odb
  write_def $::flow_out/$stage.def
  write_verilog $::flow_out/$stage.v
}

# every cell added after the grid, scan flops and repair buffers too, joins the supplies
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_nearest {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc is_scan_candidate {inst} {
  return [regexp $::scan_flop_pattern [[$inst getMaster] getName]]
}

proc scan_master_for {master} {
  regsub $::scan_flop_pattern [$master getName] $::scan_flop_replacement name
  return [[ord::get_db] findMaster $name]
}

# standard-cell area as placed after the scan swap
proc logic_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[is_scan_candidate $inst]} {
      set master [scan_master_for $master]
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

# the buffers that placement puts at the ports, each of the port buffer cell
proc port_buffer_area {} {
  set ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND CLOCK}} {
      incr ports
    }
  }
  return [expr {$ports * [master_area [[ord::get_db] findMaster $::port_buffer_cell]]}]
}

proc block_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

proc track_grid {layer axis} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {$axis eq "y"} {
    return [list [microns [lindex [$grid getGridPatternY 0] 0]] \
                 [microns [lindex [$grid getGridPatternY 0] 2]]]
  }
  return [list [microns [lindex [$grid getGridPatternX 0] 0]] \
               [microns [lindex [$grid getGridPatternX 0] 2]]]
}

# horizontal tracks of a layer from top down, skipping the supply straps
proc free_tracks {layer ylo yhi step straps} {
  lassign [track_grid $layer y] origin pitch
  set tracks {}
  set y [expr {$origin + floor(($yhi - $origin) / $pitch) * $pitch}]
  set taken 0
  while {$y >= $ylo} {
    set blocked 0
    foreach {lo hi} $straps {
      if {$y > $lo && $y < $hi} {
        set blocked 1
      }
    }
    if {!$blocked && ($taken == 0 || $y <= [lindex $tracks end] - $step * $pitch + 1e-6)} {
      lappend tracks $y
      set taken 1
    }
    set y [expr {$y - $pitch}]
  }
  return $tracks
}

# y extents of each power and ground strap pair with its spacing, for pins to avoid
proc strap_keepout {ylo yhi offset pitch width spacing} {
  set spans {}
  for {set y [expr {$ylo + $offset}]} {$y < $yhi} {set y [expr {$y + $pitch}]} {
    lappend spans [expr {$y - $spacing}] [expr {$y + 2 * $width + 2 * $spacing}]
  }
  return $spans
}

proc bus_bit {name} {
  regexp {\[([0-9]+)\]} $name -> bit
  return $bit
}

proc report_value {name value} {
  puts [format "flow: %-28s %s" $name $value]
}

# slack, latency and skew at each corner of the session
proc report_corners {label} {
  set scenes [lmap scene [sta::scenes] {$scene name}]
  foreach corner [expr {[llength $scenes] > 1 ? $scenes : [flow_corners]}] {
    set where [expr {[llength $scenes] > 1 ? [list -scene $corner] : {}}]
    report_value "${label}_setup_wns_$corner" [format %.1f [worst_slack {*}$where -max]]
    report_value "${label}_setup_tns_$corner" [format %.1f [total_negative_slack {*}$where -max]]
    report_value "${label}_hold_wns_$corner" [format %.1f [worst_slack {*}$where -min]]
    report_value "${label}_hold_tns_$corner" [format %.1f [total_negative_slack {*}$where -min]]
  }
  report_clock_arrivals $label
  report_clock_latency -include_internal_latency
  report_clock_skew
}

# ports other than the bus go on the south edge, clear of macros standing on it
proc south_port_exclusions {} {
  set block [ord::get_db_block]
  set core_bottom [[$block getCoreArea] yMin]
  set excluded [list -exclude left:* -exclude right:* -exclude top:*]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] <= $core_bottom + [dbu 1.0]} {
      lappend excluded -exclude [format "bottom:%.3f-%.3f" \
        [expr {[microns [$box xMin]] - $::port_clearance}] [expr {[microns [$box xMax]] + $::port_clearance}]]
    }
  }
  return $excluded
}

proc place_south_ports {} {
  place_pins -hor_layers [lindex $::port_layers 0] -ver_layers [lindex $::port_layers 1] \
    {*}[south_port_exclusions] -min_distance 2 -min_distance_in_tracks
}
