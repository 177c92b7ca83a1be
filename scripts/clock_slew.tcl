# usage: sta -no_init -threads 4 -exit scripts/clock_slew.tcl, with SLEW_LEVEL (tile or engine),
# SLEW_CORNER (ss, tt or ff), SLEW_MODE (func or shift), SLEW_SPEF (the level's extraction
# with via resistances, from flow/lib/wire_extract.tcl) and SLEW_OUT, and optionally
# SLEW_PIN_LIMIT (ps allowed at the clock sinks), SLEW_SDC (constraints read instead of the
# mode's own) and SLEW_FLOW (the flow's build folder), from the repository's root

set level $::env(SLEW_LEVEL)
set corner [string tolower $::env(SLEW_CORNER)]
set mode $::env(SLEW_MODE)
set out $::env(SLEW_OUT)
set spef $::env(SLEW_SPEF)
if {![file readable $spef]} {
  puts "clock_slew: cannot read $spef"
  exit 1
}
set pin_limit [expr {[info exists ::env(SLEW_PIN_LIMIT)] ? $::env(SLEW_PIN_LIMIT) : ""}]
set sdc [expr {[info exists ::env(SLEW_SDC)] ? $::env(SLEW_SDC) : "constraints/$level.$mode.sdc"}]
set flow_dir [expr {[info exists ::env(SLEW_FLOW)] ? $::env(SLEW_FLOW) : "build/flow"}]
set platform [expr {[info exists ::env(FLOW_PLATFORM)] ? $::env(FLOW_PLATFORM) : "/opt/orfs/flow/platforms/asap7"}]
set label "$level $corner $mode"
set started [clock seconds]

# kit cells and SRAMs of the corner
set lib_dir $platform/lib/NLDM
set kit_corner [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# each level on its own, the engine with the tile's view, so that each tile's clock pin is
# a sink of the engine's tree and the tile's own tree is read in the tile's sessions
if {$level eq "engine"} {
  read_liberty $flow_dir/tile/rajgir_tile_$corner.lib
  read_verilog $flow_dir/engine/final.v
  link_design rajgir_engine
} else {
  read_verilog $flow_dir/tile/final.v
  link_design rajgir_tile
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The timer's slew check leaves set_max_transition -clock_path out of a pin's limit, so
# the limit of each clock is read back from the constraints as the timer holds them.
set written $out.sdc
write_sdc -no_timestamp $written
set clock_limits {}
set channel [open $written]
while {[gets $channel line] >= 0} {
  if {![string match "set_max_transition*-clock_path*" $line]} {
    continue
  }
  if {![regexp {^set_max_transition -clock_path(?: -(rise|fall))? ([0-9.]+) \[get_clocks \{([^\}]*)\}\]$} $line -> edge value names]} {
    puts "clock_slew: $label: cannot read the clock-path limit in '$line'"
    exit 1
  }
  foreach name $names {
    foreach edge [expr {$edge eq "" ? {rise fall} : $edge}] {
      dict set clock_limits $name $edge $value
    }
  }
}
close $channel
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $clock_limits $name rise] || ![dict exists $clock_limits $name fall]} {
    puts "clock_slew: $label: $sdc sets no clock-path slew limit (set_max_transition -clock_path) on $name"
    set failed 1
    continue
  }
  dict set clock_limits $name [tcl::mathfunc::max {*}[dict values [dict get $clock_limits $name]]]
}
if {$failed} {
  exit 1
}

# The timer's own check gives every other limit of a pin, the Liberty's or a tighter one
# of the constraints. Every line of it is read, and one that does not parse stops the run.
# It holds no line for an SRAM's input pins, so the clock pins are taken from the netlist
# below and such a pin is held to the clock-path limit alone.
set checks $out.checks
report_check_types -max_slew -max_count 100000000 -no_line_splits > $checks
set other_limits {}
set channel [open $checks]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit]} {
    puts "clock_slew: $label: cannot read the slew check line '$line'"
    exit 1
  }
  dict set other_limits $name $limit
}
close $channel
file delete $checks $written

# Every leaf pin that a clock reaches is read. A sink is a clock input where the clock
# stops (register, macro, tile) or is gated.
set rows {}
foreach pin [get_pins -hierarchical *] {
  if {![$pin is_leaf] || ![sta::is_clock $pin]} {
    continue
  }
  set name [get_full_name $pin]
  set instance [$pin instance]
  set cell [get_property $instance ref_name]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    puts "clock_slew: $label: no slew at $name ($slew)"
    exit 1
  }
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  set limit [tcl::mathfunc::min {*}[lmap clock $clocks {dict get $clock_limits $clock}]]
  set limit_from clock-path
  if {[dict exists $other_limits $name] && [dict get $other_limits $name] < $limit} {
    set limit [dict get $other_limits $name]
    set limit_from Liberty
  }
  set kind tree
  if {[get_property $pin direction] eq "input"} {
    set gated 0
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gated 1
      }
    }
    set port [$pin liberty_port]
    set clock_port [expr {$port ne "NULL" && [get_property $port is_clock]}]
    if {$gated && $clock_port} {
      set kind gate
    } elseif {!$gated && ![string match *_ASAP7_75t_* $cell]} {
      set kind macro
    } elseif {!$gated} {
      set kind [expr {$clock_port ? "register" : "data"}]
    }
  }
  lappend rows [list $name $cell $kind $clocks $slew $limit $limit_from [expr {$limit - $slew}]]
}
if {![llength $rows]} {
  puts "clock_slew: $label: no clock reaches a pin"
  exit 1
}
set rows [lsort -real -index end $rows]

# one line for each clock, and one for the sinks where their own limit is given
set lines [list "# $label: clock pins, worst margin first, slews and limits in ps"]
set by_clock {}
foreach row $rows {
  foreach clock [lindex $row 3] {
    dict lappend by_clock $clock $row
  }
}
foreach clock [lsort [dict keys $clock_limits]] {
  set mine [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]
  set sinks [lsearch -all -inline -not -exact -index 2 $mine tree]
  set tree [lsearch -all -inline -exact -index 2 $mine tree]
  if {![llength $sinks] || ![llength $tree]} {
    puts "clock_slew: $label: $clock reaches no clock tree or no register, clock gate or macro"
    set failed 1
    continue
  }
  set sink_top [lindex [lsort -real -decreasing -index 4 $sinks] 0]
  set tree_top [lindex [lsort -real -decreasing -index 4 $tree] 0]
  set worst [lindex $mine 0]
  lappend lines [format "%s %-4s %6d pins: sinks up to %5.1f ps (%s), tree up to %5.1f ps (%s), least margin %5.1f ps to %5.1f at %s" \
    $label $clock [llength $mine] [lindex $sink_top 4] [lindex $sink_top 0] \
    [lindex $tree_top 4] [lindex $tree_top 0] [lindex $worst end] [lindex $worst 5] [lindex $worst 0]]
}
set sinks [lsearch -all -inline -not -exact -index 2 $rows tree]
if {$pin_limit ne "" && [llength $sinks]} {
  set sink_top [lindex [lsort -real -decreasing -index 4 $sinks] 0]
  lappend lines [format "%s %d clock pins up to %.1f ps (%s, %s) against %.1f ps" \
    $label [llength $sinks] [lindex $sink_top 4] [lindex $sink_top 0] [lindex $sink_top 2] $pin_limit]
}
foreach line [lrange $lines 1 end] {
  puts "clock_slew: $line"
}

# every pin against its limit, the sinks also against theirs
set over {}
foreach row $rows {
  lassign $row name cell kind clocks slew limit limit_from margin
  if {$slew > $limit} {
    lappend over [format "%s (%s, %s, %s) at %.2f ps, over the %s limit of %.1f ps" $name $cell $kind [join $clocks ,] $slew $limit_from $limit]
  }
  if {$pin_limit ne "" && $kind ne "tree" && $slew > $pin_limit} {
    lappend over [format "%s (%s, %s, %s) at %.2f ps, over the clock-pin limit of %.1f ps" $name $cell $kind [join $clocks ,] $slew $pin_limit]
  }
}

# The table goes to the log too, since make removes the file of a failed check.
lappend lines [format "%-64s %-22s %-8s %-8s %6s %6s %6s %s" pin cell kind clocks slew limit margin "limit from"]
foreach row [lrange $rows 0 29] {
  lassign $row name cell kind clocks slew limit limit_from margin
  lappend lines [format "%-64s %-22s %-8s %-8s %6.1f %6.1f %6.1f %s" $name $cell $kind [join $clocks ,] $slew $limit $margin $limit_from]
}
if {$pin_limit ne ""} {
  lappend lines "" [format "%-64s %-22s %-8s %-8s %6s %6s" "clock pin" cell kind clocks slew limit]
  foreach row [lrange [lsort -real -decreasing -index 4 $sinks] 0 9] {
    lassign $row name cell kind clocks slew
    lappend lines [format "%-64s %-22s %-8s %-8s %6.1f %6.1f" $name $cell $kind [join $clocks ,] $slew $pin_limit]
  }
}
set table [open $out w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]

foreach line [lrange $over 0 19] {
  puts "clock_slew: FAIL $label: $line"
}
if {[llength $over] > 20} {
  puts "clock_slew: FAIL $label: [expr {[llength $over] - 20}] more pins over the limits"
}
puts "clock_slew: $label read in [expr {[clock seconds] - $started}] s"
exit [expr {$failed || [llength $over] > 0}]
