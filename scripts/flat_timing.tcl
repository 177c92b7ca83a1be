# usage: sta -no_init -threads 4 -exit scripts/flat_timing.tcl, with FTIM_STYLE (flat, views or
# late), FTIM_CORNER (ss or ff) and FTIM_OUT set, and optionally FTIM_FLOW (the flow's build
# folder) and FTIM_PATHS (tile/port names to report in full), from the repository's root

set style $::env(FTIM_STYLE)
set corner [string tolower $::env(FTIM_CORNER)]
set out $::env(FTIM_OUT)
set flow_dir [expr {[info exists ::env(FTIM_FLOW)] ? $::env(FTIM_FLOW) : "build/flow"}]
set platform [expr {[info exists ::env(FLOW_PLATFORM)] ? $::env(FLOW_PLATFORM) : "/opt/orfs/flow/platforms/asap7"}]
set engine_sdc constraints/engine.func.sdc
set tile_sdc constraints/tile.func.sdc
set check [dict get {ss max ff min} $corner]
set started [clock seconds]

# In the flat session the engine's derates reach every tile cell and net. They stand in
# for the tile's own only if both constraint files set the same global derates.
proc global_derates {file} {
  set lines {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {[string match "set_timing_derate *" $line] && ![string match {*\[*} $line]} {
      lappend lines $line
    }
  }
  close $channel
  return [lsort $lines]
}
if {$style eq "flat" && [global_derates $engine_sdc] ne [global_derates $tile_sdc]} {
  puts "flat_timing: the engine and the tile set different global derates, so the flat session cannot time the tile as its views are written"
  exit 1
}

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

# the tile as its netlist, or as the flow reads its views (late for setup, early for hold),
# or as the sign-off configuration names them (the late view alone)
switch $style {
  flat {
    read_verilog $flow_dir/tile/final.v
  }
  views {
    read_liberty -max $flow_dir/tile/rajgir_tile_$corner.lib
    read_liberty -min $flow_dir/tile/rajgir_tile_${corner}_early.lib
  }
  late {
    read_liberty $flow_dir/tile/rajgir_tile_$corner.lib
  }
  default {
    puts "flat_timing: unknown style $style"
    exit 1
  }
}
read_verilog $flow_dir/engine/final.v
link_design rajgir_engine

set tiles [get_cells -filter "ref_name == rajgir_tile" *]
if {[llength $tiles] != 8} {
  puts "flat_timing: [llength $tiles] tile instances found, 8 expected"
  exit 1
}

# parasitics, each tile copy from the extraction that its views were written from
read_spef $flow_dir/engine/final.spef
if {$style eq "flat"} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $flow_dir/tile/rajgir_tile_$corner.spef
  }
}

# leaf input pins on the whole net of a pin, across the tile boundary
proc net_loads {pin} {
  set loads {}
  set net [$pin net]
  if {$net ne "NULL"} {
    set leaves [$net connected_pin_iterator]
    while {[$leaves has_next]} {
      set leaf [$leaves next]
      if {[$leaf is_leaf] && [get_property $leaf direction] eq "input"} {
        lappend loads $leaf
      }
    }
    $leaves finish
  }
  return $loads
}

# every driver that has a load must carry parasitics, inside the tiles too
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [llength [net_loads $pin]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  puts "flat_timing: [llength $bare] drivers with loads have no parasitics, for example [lrange $bare 0 4]"
  exit 1
}

set ::clock_tree_built 1
read_sdc $engine_sdc
set_propagated_clock [all_clocks]

# A pin's slack is the worst path's through it only without reconvergence credit: with
# it, the timer gives a pin the credit of another path that passes it. The credit comes
# from the engine's trunk alone, which both sessions share, so both time without it.
sta::set_crpr_enabled 0
report_checks -path_delay $check -group_path_count 1 -format end
puts "flat_timing: $style $corner timed after [expr {[clock seconds] - $started}] s"

# A path through a tile port passes every pin of the port's net. For an input the
# loads inside the tile see exactly those paths, for an output the loads outside it.
# This holds for the flat net and for the pin of a view alike.
set table [open $out w]
puts $table "# $style $corner [dict get {max setup min hold} $check] slack in ps"
foreach tile $tiles {
  set name [get_full_name $tile]
  foreach pin [get_pins -of_objects $tile] {
    set port [string range [get_full_name $pin] [string length $name]+1 end]
    set direction [get_property $pin direction]
    if {$port eq "clk"} {
      continue
    }
    set inside [expr {$direction eq "input"}]
    set loads {}
    foreach load [net_loads $pin] {
      if {[string match "$name/*" [get_full_name $load]] == $inside} {
        lappend loads $load
      }
    }
    set worst INF
    foreach load $loads {
      set slack [get_property $load slack_$check]
      if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
        set worst $slack
      }
    }
    puts $table "$name $port $direction [llength $loads] $worst"
  }
}
close $table

# worst path through each port named in FTIM_PATHS (tile/port), for a closer look
if {[info exists ::env(FTIM_PATHS)] && $::env(FTIM_PATHS) ne ""} {
  set paths [open [file rootname $out].rpt w]
  foreach name $::env(FTIM_PATHS) {
    with_output_to_variable report [list report_checks -path_delay $check \
      -through [get_pins $name] -format full_clock_expanded -fields {slew cap input_pins} -digits 2]
    puts $paths $report
  }
  close $paths
}
puts "flat_timing: $style $corner written to $out after [expr {[clock seconds] - $started}] s"
