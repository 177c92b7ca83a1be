# usage: sta -no_init -threads 4 -exit scripts/clock_tree.tcl, with TREE_LEVEL (tile or engine),
# TREE_CORNER (ss, tt or ff), TREE_OUT, TREE_LATENCY_LIMIT and TREE_SKEW_LIMIT (ps) set, and
# optionally TREE_FLOW (the flow's build folder), from the repository's root

set level $::env(TREE_LEVEL)
set corner [string tolower $::env(TREE_CORNER)]
set out $::env(TREE_OUT)
set latency_limit $::env(TREE_LATENCY_LIMIT)
set skew_limit $::env(TREE_SKEW_LIMIT)
set flow_dir [expr {[info exists ::env(TREE_FLOW)] ? $::env(TREE_FLOW) : "build/flow"}]
set platform [expr {[info exists ::env(FLOW_PLATFORM)] ? $::env(FLOW_PLATFORM) : "/opt/orfs/flow/platforms/asap7"}]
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

# the engine flat, each tile copy as its own netlist with the extraction that its views
# were written from
read_verilog $flow_dir/tile/final.v
if {$level eq "engine"} {
  read_verilog $flow_dir/engine/final.v
  link_design rajgir_engine
  set tiles [get_cells -filter "ref_name == rajgir_tile" *]
  if {[llength $tiles] != 8} {
    puts "clock_tree: [llength $tiles] tile instances found, 8 expected"
    exit 1
  }
  read_spef $flow_dir/engine/final.spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $flow_dir/tile/rajgir_tile_$corner.spef
  }
} else {
  link_design rajgir_tile
  set tiles {}
  read_spef $flow_dir/tile/rajgir_tile_$corner.spef
}

# Port budgets play no part in the clock arrivals, so the constraints are read as before
# the tree, without the search for the registers nearest the mean arrival.
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# every driver on a clock net must carry parasitics
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] eq ""} {
    puts "clock_tree: cannot read the annotation line '$line'"
    exit 1
  }
  if {$pin ne "" && [sta::is_clock $pin]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  puts "clock_tree: [llength $bare] clock drivers have no parasitics, for example [lrange $bare 0 4]"
  exit 1
}

# The arrival of the rising edge at each register clock pin is taken midway between its
# early and late arrival, as the flow's report_clock_arrivals takes it, so that the figures
# compare. As there, the SRAM clock pins count with the registers and the clock gates do not.
set lines {}
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set head "($name ^) r "
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set instance [$pin instance]
    if {1 in [lmap output [get_pins -of_objects $instance -filter "direction == output"] {sta::is_clock $output}]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      puts "clock_tree: no rising arrival of $name read at [get_full_name $pin]: [string trim $text]"
      exit 1
    }
    dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2 - $edge}]
  }
  if {![dict size $arrivals]} {
    puts "clock_tree: $name reaches no register of the $level"
    exit 1
  }

  # the whole level, then each tile copy and the engine's own registers apart
  set groups [list all [dict keys $arrivals]]
  foreach tile $tiles {
    set prefix [get_full_name $tile]/
    lappend groups [get_full_name $tile] [lsearch -all -inline -glob [dict keys $arrivals] $prefix*]
  }
  if {[llength $tiles]} {
    lappend groups own [lsearch -all -inline -not -regexp [dict keys $arrivals] "^([join [lmap tile $tiles {get_full_name $tile}] |])/"]
  }
  foreach {group pins} $groups {
    if {![llength $pins]} {
      continue
    }
    set times [lmap pin $pins {dict get $arrivals $pin}]
    set sorted [lsort -real -index 1 [lmap pin $pins {list $pin [dict get $arrivals $pin]}]]
    lassign [lindex $sorted 0] first low
    lassign [lindex $sorted end] last high
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%s %s %-5s %-9s %6d registers  %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps  (earliest %s, latest %s)" \
      $level $corner $name $group [llength $pins] $low $high $mean [expr {$high - $low}] $first $last]
    lappend lines $line
    if {$group ne "all"} {
      continue
    }
    puts "clock_tree: $line"
    if {$high > $latency_limit} {
      puts [format "clock_tree: FAIL %s %s %s: latency %.1f ps at %s, over the limit of %.1f ps" $level $corner $name $high $last $latency_limit]
      set failed 1
    }
    if {$high - $low > $skew_limit} {
      puts [format "clock_tree: FAIL %s %s %s: skew %.1f ps (%s to %s), over the limit of %.1f ps" $level $corner $name [expr {$high - $low}] $first $last $skew_limit]
      set failed 1
    }
  }
}

set table [open $out w]
puts $table "# $level $corner: register clock arrivals from the clock's source, midway between early and late, ps"
puts $table [join $lines \n]
close $table
puts [join $lines \n]
puts "clock_tree: $level $corner read in [expr {[clock seconds] - $started}] s"
exit $failed
