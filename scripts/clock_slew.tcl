# usage: sta -no_init -exit scripts/clock_slew.tcl, with SLEW_LEVEL (tile or engine), SLEW_CORNER
# (ss, tt or ff), SLEW_OUT and optionally SLEW_MARGIN (ps kept below every limit, default 0)
# and SLEW_FLOW (the flow's build folder), from the repository's root

set level $::env(SLEW_LEVEL)
set corner [string tolower $::env(SLEW_CORNER)]
set out $::env(SLEW_OUT)
set margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0.0}]
set flow_dir [expr {[info exists ::env(SLEW_FLOW)] ? $::env(SLEW_FLOW) : "build/flow"}]
set platform [expr {[info exists ::env(FLOW_PLATFORM)] ? $::env(FLOW_PLATFORM) : "/opt/orfs/flow/platforms/asap7"}]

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

# each level on its own, the engine with the tile's view, whose clock pin carries its limit
if {$level eq "engine"} {
  read_liberty $flow_dir/tile/rajgir_tile_$corner.lib
  read_verilog $flow_dir/engine/final.v
  link_design rajgir_engine
  read_spef $flow_dir/engine/final.spef
} else {
  read_verilog $flow_dir/tile/final.v
  link_design rajgir_tile
  read_spef $flow_dir/tile/rajgir_tile_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# every pin that the clocks reach, with the clocks that reach it, and the clock pins of
# registers, clock gates and macros among them
set clock_pins {}
set sinks {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    set name [get_full_name $pin]
    dict set clock_pins $name [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $pin direction] eq "input" && [get_property $port is_clock]} {
      dict set sinks $name 1
    }
  }
}
if {![dict size $clock_pins]} {
  puts "clock_slew: no clock reaches a pin of the $level"
  exit 1
}

# The timer's own check gives each pin its limit, the Liberty's or the constraints' (the
# tighter), for all pins, worst first. The clock pins are picked out of that list.
set checks $out.checks
report_check_types -max_slew -max_count 100000000 -no_line_splits > $checks
set worst {}
set highest {}
set channel [open $checks]
while {[gets $channel line] >= 0} {
  if {[llength $line] < 4 || ![dict exists $clock_pins [lindex $line 0]]} {
    continue
  }
  lassign $line pin limit slew
  set kind [expr {[dict exists $sinks $pin] ? "sink" : "tree"}]
  foreach clock [dict get $clock_pins $pin] {
    if {![dict exists $worst $clock] || $limit - $slew < [lindex [dict get $worst $clock] 2] - [lindex [dict get $worst $clock] 1]} {
      dict set worst $clock [list $pin $slew $limit]
    }
    if {![dict exists $highest $clock $kind] || $slew > [lindex [dict get $highest $clock $kind] 1]} {
      dict set highest $clock $kind [list $pin $slew $limit]
    }
  }
}
close $channel

set table [open $out w]
set failed 0
foreach clock [lsort -unique [concat {*}[dict values $clock_pins]]] {
  if {![dict exists $worst $clock]} {
    puts "clock_slew: no slew check was read for $clock on the $level"
    set failed 1
    continue
  }
  set count [llength [lsearch -all -exact [concat {*}[dict values $clock_pins]] $clock]]
  foreach kind {sink tree} {
    set ${kind}_pin -
    set ${kind}_slew 0.0
    if {[dict exists $highest $clock $kind]} {
      lassign [dict get $highest $clock $kind] ${kind}_pin ${kind}_slew
    }
  }
  lassign [dict get $worst $clock] pin slew limit
  set line [format "%-6s %-2s %-5s %6d pins  clock pins up to %6.1f ps (%s)  tree up to %6.1f ps (%s)  least margin %6.1f ps of %6.1f (%s)" \
    $level $corner $clock $count $sink_slew $sink_pin $tree_slew $tree_pin [expr {$limit - $slew}] $limit $pin]
  puts $table $line
  puts "clock_slew: $line"
  if {$slew > $limit - $margin} {
    puts "clock_slew: $pin on $clock is over its limit of $limit ps less $margin ps"
    set failed 1
  }
}
close $table
exit $failed
