# usage: sta -no_init -threads 4 -exit scripts/engine_timing.tcl, with ETIM_STYLE (flat or views),
# ETIM_MODE (func or shift), ETIM_CORNER (ss or ff) and ETIM_OUT set, and optionally ETIM_FLOW (the
# flow's build folder) and ETIM_VIEWS (the folder of the engine's views, by default the flow's),
# from the repository's root

set style $::env(ETIM_STYLE)
set corner [string tolower $::env(ETIM_CORNER)]
set out $::env(ETIM_OUT)
set flow_dir [expr {[info exists ::env(ETIM_FLOW)] ? $::env(ETIM_FLOW) : "build/flow"}]
set views_dir [expr {[info exists ::env(ETIM_VIEWS)] ? $::env(ETIM_VIEWS) : "$flow_dir/engine"}]
set platform [expr {[info exists ::env(FLOW_PLATFORM)] ? $::env(FLOW_PLATFORM) : "/opt/orfs/flow/platforms/asap7"}]
set mode $::env(ETIM_MODE)
set engine_sdc constraints/engine.$mode.sdc
set tile_sdc constraints/tile.$mode.sdc
set started [clock seconds]

proc fail {message} {
  puts "engine_timing: $message"
  exit 1
}

# kit cells and SRAMs of the corner, which the constraints name in both styles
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

# port declarations of the engine's module, from the head of its netlist
proc engine_ports {netlist} {
  set channel [open $netlist]
  set ports {}
  set inside 0
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[string match "module rajgir_engine *" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);$} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {$inside && [llength $ports] && ![string match "input *" $line] && ![string match "output *" $line]} {
      break
    }
  }
  close $channel
  return $ports
}

switch $style {
  flat {
    # In the flat session the engine's derates reach every tile cell and net. They stand
    # in for the tile's own only if both constraint files set the same global derates.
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
    if {[global_derates $engine_sdc] ne [global_derates $tile_sdc]} {
      fail "the engine and the tile set different global derates, so the flat session cannot time the tile as its own sign-off does"
    }
    read_verilog $flow_dir/tile/final.v
    read_verilog $flow_dir/engine/final.v
    link_design rajgir_engine
    set tiles [get_cells -filter "ref_name == rajgir_tile" *]
    if {[llength $tiles] != 8} {
      fail "[llength $tiles] tile instances found, 8 expected"
    }
    read_spef $flow_dir/engine/final.spef
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $flow_dir/tile/rajgir_tile_$corner.spef
    }
  }
  views {
    # the engine as the accelerator reads it: late view for setup, early view for hold
    read_liberty -max $views_dir/rajgir_engine_$corner.lib
    read_liberty -min $views_dir/rajgir_engine_${corner}_early.lib
    set ports [engine_ports $flow_dir/engine/final.v]
    if {[llength $ports] == 0} {
      fail "no port declarations found in $flow_dir/engine/final.v"
    }
    set wrapper [file rootname $out]_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module rajgir_engine_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
      lassign $port direction range name
      puts $channel "  $direction [string trim "$range $name"];"
    }
    puts $channel "  rajgir_engine u_engine ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design rajgir_engine_wrapper
  }
  default {
    fail "unknown style $style"
  }
}

# every driver that has a load carries parasitics, inside the tiles too
if {$style eq "flat"} {
  proc has_loads {pin} {
    set net [$pin net]
    if {$net eq "NULL"} {
      return 0
    }
    set leaves [$net connected_pin_iterator]
    set found 0
    while {[$leaves has_next]} {
      set leaf [$leaves next]
      if {[$leaf is_leaf] && [get_property $leaf direction] eq "input"} {
        set found 1
      }
    }
    $leaves finish
    return $found
  }
  with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [has_loads $pin]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    fail "[llength $bare] drivers with loads have no parasitics, for example [lrange $bare 0 4]"
  }
}

# A view holds no register arrival for the budgets to count from, so in both sessions the
# port delays count from the clock edge at the engine's clock pin: the constraints are read
# before the clock is propagated, when they name no reference pin. The slacks then differ
# from the budget slacks by the reference register's latency, alike in both sessions.
set ::clock_tree_built 0
read_sdc $engine_sdc
set_propagated_clock [all_clocks]

# the views carry the engine's derates, so the instance is not derated again
if {$style eq "views"} {
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */rajgir_engine]
  set_timing_derate -late 1.0 -cell_delay [get_lib_cells */rajgir_engine]
}
report_checks -path_delay min_max -group_path_count 1 -format end
puts "engine_timing: $style $mode $corner timed after [expr {[clock seconds] - $started}] s"

set table [open $out w]
puts $table "# $style $mode $corner slack in ps: port, direction, setup, hold"
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk pclk}} {
    continue
  }

  # the timer gives an unconnected port the slack of an endpoint with a required time of 0
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
    puts $table "$name [get_property $port direction] INF INF"
    continue
  }
  puts $table "$name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}

# Earliest and latest register clock arrival: in the flat session over the registers of
# the engine and its tiles, and from the views through their clock-tree paths.
foreach clock {clk pclk} {
  set options [expr {$style eq "views" ? "-include_internal_latency" : ""}]
  with_output_to_variable report [list report_clock_latency -clocks $clock {*}$options -digits 2]
  if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $report -> early late]} {
    fail "no latency of $clock in the report:\n$report"
  }
  puts $table "latency $clock $early $late"
}
close $table
puts "engine_timing: $style $mode $corner written to $out after [expr {[clock seconds] - $started}] s"
