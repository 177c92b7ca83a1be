# usage: openroad -no_init -exit scripts/ir_share.tcl, with IR_LEVEL (engine, then tile) and
# IR_OUT, and optionally IR_LIMIT (percent of the supply for each level, default 1.5),
# IR_TOTAL (both levels, default 3.0), IR_TILE_POWER and IR_ENGINE_POWER (the sign-off
# runs' instance power) and IR_FLOW (the flow's build folder), from the repository's root

set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set limit [expr {[info exists ::env(IR_LIMIT)] ? $::env(IR_LIMIT) : 1.5}]
set total_limit [expr {[info exists ::env(IR_TOTAL)] ? $::env(IR_TOTAL) : 3.0}]
set flow_dir [expr {[info exists ::env(IR_FLOW)] ? $::env(IR_FLOW) : "build/flow"}]
set power_file(tile) [expr {[info exists ::env(IR_TILE_POWER)] ? $::env(IR_TILE_POWER) : "build/signoff/tile/power/instances.tsv"}]
set power_file(engine) [expr {[info exists ::env(IR_ENGINE_POWER)] ? $::env(IR_ENGINE_POWER) : "build/signoff/engine/power/instances.tsv"}]
set platform [expr {[info exists ::env(FLOW_PLATFORM)] ? $::env(FLOW_PLATFORM) : "/opt/orfs/flow/platforms/asap7"}]
file mkdir $out

# the typical corner's supply, at which the power below was computed
set supply 0.7
set sram_watts 2.0e-3

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
if {$level eq "engine"} {
  read_lef $flow_dir/tile/rajgir_tile.lef
}
read_def $flow_dir/$level/final.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The platform gives each layer's resistance per um of a minimum-width wire and each
# cut's, in kohm, and none for M8 and M9, which take the extraction rules' values. The
# solver takes ohms per square and per cut from the database. No library is read: with
# one loaded, the solver read 7.3% on the tile where the same grid and power read 0.17%.
set resistance {M8 8.4e-3 M9 8.9e-3}
set rules [open $platform/setRC.tcl]
foreach line [split [read $rules] \n] {
  if {[regexp {^set_layer_rc -(?:layer|via) (\S+) -resistance (\S+)} $line -> layer value]} {
    dict set resistance $layer $value
  }
}
close $rules
dict for {name value} $resistance {
  set layer [$tech findLayer $name]
  set per_square [expr {$value * 1e3 * ([$layer getType] eq "ROUTING" ? [$layer getWidth] / double($dbu) : 1.0)}]
  $layer setResistance $per_square
}

# The engine is fed at its own supply pins, its M9 straps. Where its straps land on a
# tile's supply pins, they feed that tile: those via boxes go to the tile's analysis.
if {$level eq "engine"} {
  set points [open $out/tile_sources.txt w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rajgir_tile"} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      puts "ir_share: [$inst getName] is placed [$inst getOrient], and only R0 is mapped into the tile"
      exit 1
    }
    set box [$inst getBBox]
    foreach pin_net {VDD VSS} {
      set layers {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $pin_net} {
          foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
              dict set layers [[$shape getTechLayer] getName] 1
            }
          }
        }
      }
      set count 0
      foreach wire [[$block findNet $pin_net] getSWires] {
        foreach shape [$wire getWires] {
          if {![$shape isVia]} {
            continue
          }
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          lassign [$shape getViaXY] x y
          foreach cut [$via getBoxes] {
            set layer [[$cut getTechLayer] getName]
            set x0 [expr {$x + [$cut xMin]}]
            set y0 [expr {$y + [$cut yMin]}]
            set x1 [expr {$x + [$cut xMax]}]
            set y1 [expr {$y + [$cut yMax]}]
            if {[dict exists $layers $layer] && $x0 >= [$box xMin] && $x1 <= [$box xMax]
                && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
              puts $points [list [$inst getName] $pin_net $layer [expr {$x0 - [$box xMin]}] \
                [expr {$y0 - [$box yMin]}] [expr {$x1 - [$box xMin]}] [expr {$y1 - [$box yMin]}]]
              incr count
            }
          }
        }
      }
      if {$count == 0} {
        puts "ir_share: no via of the engine lands on the $pin_net pins of [$inst getName]"
        exit 1
      }
    }
  }
  close $points
}

# Cell power is the sign-off run's, on its sustained workload at the typical corner.
# Every SRAM counts 2.0 mW, and a tile counts its own level's total.
proc read_power {file} {
  if {![file exists $file]} {
    puts "ir_share: no power report $file, so the drop cannot be computed"
    exit 1
  }
  set channel [open $file]
  gets $channel
  set watts {}
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] instance cell internal switching leakage total
    dict set watts $instance [list $cell $total]
  }
  close $channel
  return $watts
}
set watts [read_power $power_file($level)]
if {$level eq "engine"} {
  set tile_watts 0.0
  dict for {instance item} [read_power $power_file(tile)] {
    set tile_watts [expr {$tile_watts + [lindex $item 1]}]
  }
}
set total 0.0
set missing 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master getName] eq "rajgir_tile"} {
    set power $tile_watts
  } elseif {[string match fakeram* [$master getName]]} {
    set power $sram_watts
  } elseif {[dict exists $watts $name]} {
    set power [lindex [dict get $watts $name] 1]
  } else {
    incr missing
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] $power
  set total [expr {$total + $power}]
}
if {$missing} {
  puts "ir_share: $missing instances of the $level layout have no power in the report, which is from another layout"
  exit 1
}
puts [format "ir_share: %s power %.1f mW" $level [expr {$total * 1e3}]]

foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# worst drop over the cells' supply terminals, in percent of the supply
proc worst_drop {file net {pattern *}} {
  set channel [open $file]
  gets $channel
  set worst 0.0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    if {[string match $pattern $instance]} {
      set drop [expr {$net eq "VSS" ? $volts : $::supply - $volts}]
      set worst [expr {max($worst, $drop)}]
    }
  }
  close $channel
  return [expr {100.0 * $worst / $::supply}]
}

set report [open $out/$level.txt w]
set failed 0
proc judge {label drop limit} {
  puts $::report [format "%-32s %.3f%%" $label $drop]
  puts [format "ir_share: %-32s %.3f%% of %.1f%%" $label $drop $limit]
  if {$drop > $limit} {
    set ::failed 1
  }
}

if {$level eq "engine"} {
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $out/engine_$net.csv
    judge "engine $net" [worst_drop $out/engine_$net.csv $net] $limit
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "rajgir_tile"} {
        puts $report [format "%-32s %.3f%%" "[$inst getName] pins $net" [worst_drop $out/engine_$net.csv $net [$inst getName]]]
      }
    }
  }
} else {
  # The tile is fed where the engine's straps land on its supply pins, which differs from
  # copy to copy. Its pins become plain straps, and a pin at each landing is the source.
  set points [open $out/tile_sources.txt]
  set sources {}
  while {[gets $points line] >= 0} {
    dict lappend sources [lrange $line 0 1] [lrange $line 2 end]
  }
  close $points
  set copies [lsort -unique [lmap key [dict keys $sources] {lindex $key 0}]]

  # the engine's drop at each copy's pins, to which the copy's own adds
  set engine_drops {}
  if {[file exists $out/engine.txt]} {
    set engine_report [open $out/engine.txt]
    while {[gets $engine_report line] >= 0} {
      if {[regexp {^(\S+) pins (\S+)\s+([0-9.]+)%} $line -> copy net drop]} {
        dict set engine_drops "$copy $net" $drop
      }
    }
    close $engine_report
  }
  foreach net {VDD VSS} {
    set supply_net [$block findNet $net]
    set wire [odb::dbSWire_create $supply_net ROUTED]
    foreach port [$supply_net getBTerms] {
      foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
          odb::dbSBox_create $wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
      }
    }
    set port [lindex [$supply_net getBTerms] 0]
    foreach copy $copies {
      set pin [odb::dbBPin_create $port]
      foreach landing [dict get $sources [list $copy $net]] {
        lassign $landing layer x0 y0 x1 y1
        odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
      }
      $pin setPlacementStatus FIRM
      analyze_power_grid -net $net -voltage_file $out/tile_${copy}_$net.csv
      set drop [worst_drop $out/tile_${copy}_$net.csv $net]
      judge "$copy $net" $drop $limit
      if {[dict exists $engine_drops "$copy $net"]} {
        judge "$copy $net with the engine's" [expr {$drop + [dict get $engine_drops "$copy $net"]}] $total_limit
      } else {
        puts "ir_share: the engine's report gives no drop at the $net pins of $copy"
        set failed 1
      }
      odb::dbBPin_destroy $pin
    }
  }
}

close $report
exit $failed
