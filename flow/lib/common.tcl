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

proc read_libraries {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::block_lefs {
    read_lef $lef
  }

  set lib_dir $::platform_dir/lib/NLDM
  set corner [flow_env FLOW_CORNER SS]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach lib $::block_libs {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::flow_sdc
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use
}

proc load_stage {stage} {
  read_libraries
  read_db $::flow_out/$stage.odb
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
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
