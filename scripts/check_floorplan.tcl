source [file dirname [info script]]/../flow/lib/common.tcl
source $flow_root/flow/$flow_block/setup.tcl
set stage [flow_env FLOW_CHECK_STAGE place]
set database [flow_env FLOW_CHECK_DB $flow_out/$stage.odb]

read_libraries
read_db $database
set block [ord::get_db_block]
set failures 0
set tolerance 1e-3

# misses listed in signoff/pending as floorplan-LEVEL:CHECK stay open instead of failing,
# and a listed check that passes fails until its row is removed
set listed {}
if {[file exists $flow_root/signoff/pending]} {
  set channel [open $flow_root/signoff/pending]
  foreach line [split [read $channel] "\n"] {
    if {[regexp "^floorplan-$flow_block:(\\S+)" $line -> name]} {
      lappend listed $name
    }
  }
  close $channel
}
set checked {}

proc check {name ok detail} {
  lappend ::checked $name
  set pending [expr {$name in $::listed}]
  if {$ok && !$pending} {
    puts [format "check: pass  %-24s %s" $name $detail]
  } elseif {!$ok && $pending} {
    puts [format "check: open  %-24s %s (signoff/pending)" $name $detail]
  } elseif {$ok} {
    puts [format "check: FAIL  %-24s %s; it passes, so its row in signoff/pending must go" $name $detail]
    incr ::failures
  } else {
    puts [format "check: FAIL  %-24s %s" $name $detail]
    incr ::failures
  }
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] {*}[box_um $box]]
    }
  }
  return {}
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

# outline and utilization
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set used [expr {($cell_area + $macro_area) / $core_area}]
set ratio [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
check aspect_ratio [expr {abs($ratio - $aspect_ratio) <= 0.03 * $aspect_ratio}] \
  [format "%.3f, target %.2f" $ratio $aspect_ratio]
check utilization [expr {abs($used - $utilization) <= $utilization_margin}] \
  [format "%.1f%%, target %.0f%% +- %.0f" [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $utilization_margin}]]
check placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# pin sides, bus offsets and layers
set wrong_side {}
set wrong_layer {}
set offsets {}
set band_low $die_uy
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [pin_box $bterm] layer lx ly ux uy
  if {$layer eq ""} {
    lappend wrong_side "$name unplaced"
    continue
  }
  if {[layer_number $layer] > [layer_number $top_route_layer]} {
    lappend wrong_layer "$name on $layer"
  }
  if {[string match rbus_in* $name]} {
    set side [expr {abs($lx - $die_lx) < $tolerance}]
  } elseif {[string match rbus_out* $name]} {
    set side [expr {abs($ux - $die_ux) < $tolerance}]
  } else {
    set side [expr {abs($ly - $die_ly) < $tolerance}]
  }
  if {!$side} {
    lappend wrong_side $name
  }
  if {[string match rbus_* $name]} {
    set bit [bus_bit $name]
    set expected [lindex $bus_layers [expr {$bit % 2}]]
    if {$layer ne $expected} {
      lappend wrong_layer "$name on $layer, not $expected"
    }
    set centre [expr {($ly + $uy) / 2}]
    dict set offsets $bit [string range $name 0 6] $centre
    set band_low [expr {min($band_low, $centre)}]
  }
}
check pin_sides [expr {[llength $wrong_side] == 0}] \
  "[llength $wrong_side] misplaced [lrange $wrong_side 0 4]"
check pin_layers [expr {[llength $wrong_layer] == 0}] \
  "[llength $wrong_layer] wrong [lrange $wrong_layer 0 4]"

set mismatched {}
dict for {bit pair} $offsets {
  if {![dict exists $pair rbus_in] || ![dict exists $pair rbus_ou] \
      || abs([dict get $pair rbus_in] - [dict get $pair rbus_ou]) > $tolerance} {
    lappend mismatched $bit
  }
}
check bus_offsets [expr {[dict size $offsets] > 0 && [llength $mismatched] == 0}] \
  "[dict size $offsets] bits, [llength $mismatched] with in and out apart [lrange $mismatched 0 4]"
set band_floor [expr {$die_ly + (1.0 - $bus_band_share) * ($die_uy - $die_ly)}]
check bus_band [expr {$band_low >= $band_floor}] \
  [format "lowest bus pin at %.2f um, band starts at %.2f um" $band_low $band_floor]

# routing layers
set signal_top [lindex [split $signal_layers -] 1]
check routing_layers [expr {$signal_top eq $top_route_layer}] \
  "signal layers $signal_layers, target top $top_route_layer"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    lassign [pin_box $bterm] layer
    if {$layer ni $supply_layers} {
      lappend supply_layers $layer
    }
  }
}
check supply_pins [expr {$supply_layers eq [list $supply_pin_layer]}] \
  "supply pins on {$supply_layers}, target $supply_pin_layer"

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr floating
      }
    }
  }
}
check supply_connections [expr {$floating == 0}] "$floating supply pins of cells off their net"

# scan chains traced from each scan_in port to its scan_out port, through repair buffers and inverters
proc buffer_output {inst} {
  if {![regexp {^(BUF|INV|HB[0-9]|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
    return ""
  }
  set out [[$inst findITerm Y] getNet]
  return [expr {$out eq "NULL" ? "" : $out}]
}

proc next_flop {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth < 64} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set out [buffer_output [$iterm getInst]]
        if {$out ne ""} {
          set flop [next_flop $out [expr {$depth + 1}]]
          if {$flop ne ""} {
            return $flop
          }
        }
      }
    }
  }
  return ""
}

proc chain_end {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match AND2* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      while {$out ne "NULL" && [llength [$out getBTerms]] == 0} {
        set next ""
        foreach load [$out getITerms] {
          if {[$load isInputSignal] && [buffer_output [$load getInst]] ne ""} {
            set next [buffer_output [$load getInst]]
          }
        }
        if {$next eq ""} {
          break
        }
        set out $next
      }
      if {$out ne "NULL"} {
        foreach bterm [$out getBTerms] {
          return [$bterm getName]
        }
      }
    }
  }
  if {$depth < 64} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set out [buffer_output [$iterm getInst]]
        if {$out ne ""} {
          set end [chain_end $out [expr {$depth + 1}]]
          if {$end ne ""} {
            return $end
          }
        }
      }
    }
  }
  return ""
}

# the port behind a net, through buffers, towards its driver or its loads
proc trace_to_port {net direction} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB[0-9]|CKBUF)} [[$inst getMaster] getName]]} {
        continue
      }
      if {$direction eq "forward" && [$iterm isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set chained {}
set longest 0
set broken {}
set synchronizer_ends {}
set longest_hop 0.0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] || $chain < $scan_port_offset} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set flop [next_flop $net]
  set last ""
  set previous ""
  while {$flop ne "" && $length <= 100000} {
    dict set chained [$flop getName] $chain
    set last [$flop getName]
    lassign [$flop getLocation] x y
    if {$previous ne ""} {
      set hop [microns [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]]
      set longest_hop [expr {max($longest_hop, $hop)}]
    }
    set previous [list $x $y]
    incr length
    set net [[$flop findITerm QN] getNet]
    set flop [next_flop $net]
  }
  foreach pattern $scan_no_end {
    if {[string match $pattern $last]} {
      lappend synchronizer_ends "$chain ($last)"
    }
  }
  set end [chain_end $net]
  if {$end ne "scan_out\[$chain\]" || $length == 0} {
    lappend broken "$chain ends at '$end' after $length ($last)"
  }
  set longest [expr {max($longest, $length)}]
  dict set lengths $chain $length
}
set unchained 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
  if {[regexp $scan_flop_pattern $master]} {
    set kept 0
    foreach pattern $scan_keep_out {
      if {[string match $pattern [$inst getName]]} {
        set kept 1
      }
    }
    if {!$kept} {
      incr plain_flops
    }
  }
}
check scan_chains [expr {[llength $broken] == 0 && [dict size $lengths] == $scan_own_chains}] \
  "[dict size $lengths] traced, target $scan_own_chains [lrange $broken 0 2]"
check scan_coverage [expr {$unchained == 0 && $plain_flops == 0 && [dict size $chained] > 0}] \
  "[dict size $chained] flops chained, $unchained scan flops and $plain_flops plain flops outside"
check scan_length [expr {$longest <= $scan_max_length}] \
  [format "longest chain %d, limit %d, longest hop %.1f um" $longest $scan_max_length $longest_hop]
check scan_ends [expr {[llength $synchronizer_ends] == 0}] \
  "[llength $synchronizer_ends] chains end on a synchronizer's first stage [lrange $synchronizer_ends 0 2]"

if {[file exists $flow_root/flow/$flow_block/checks.tcl]} {
  source $flow_root/flow/$flow_block/checks.tcl
}

foreach name $listed {
  if {$name ni $checked} {
    puts "check: FAIL  floorplan-$flow_block:$name in signoff/pending names no check"
    incr failures
  }
}
puts "check: $failures failed"
if {$failures > 0} {
  exit 1
}
