# macro row order, orientation, channels and keep-outs; the partial-sum SRAMs that the
# setup names in psum_end_west and psum_end_east stand beyond the ends of the tile row
proc macro_boxes {masters pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters && [regexp $pattern [$inst getName] -> index]} {
      dict set found $index [list [$inst getOrient] {*}[box_um [$inst getBBox]]]
    }
  }
  return $found
}

set tiles  [macro_boxes [list $tile_master] $tile_pattern]
set banks  [macro_boxes $sram_masters $bank_pattern]
set psums  [macro_boxes $sram_masters $psum_pattern]
set queues [macro_boxes $sram_masters $queue_pattern]

set problems {}
set widest 0.0
for {set index 0} {$index < $tile_count} {incr index} {
  if {![dict exists $tiles $index]} {
    lappend problems "u_tile$index missing"
    continue
  }
  lassign [dict get $tiles $index] orient lx ly ux uy
  if {$orient ne "R0"} {
    lappend problems "tile $index $orient"
  }
  if {$uy > $core_uy + $tolerance || $uy < $core_uy - $row_height} {
    lappend problems "tile $index off the north edge"
  }
  if {$index > 0 && [dict exists $tiles [expr {$index - 1}]]} {
    set channel [expr {$lx - [lindex [dict get $tiles [expr {$index - 1}]] 3]}]
    set widest [expr {max($widest, $channel)}]
    if {$channel < 0 || $channel > $tile_channel_limit} {
      lappend problems [format "channel %d %.2f um" $index $channel]
    }
  }
}
check tile_row [expr {[llength $problems] == 0}] \
  [format "%d tiles, widest channel %.2f um, limit %.1f %s" [dict size $tiles] $widest $tile_channel_limit [lrange $problems 0 3]]

proc centre {entry} {
  return [expr {([lindex $entry 1] + [lindex $entry 3]) / 2}]
}

set problems {}
foreach {kind found} [list bank $banks psum $psums queue $queues] {
  dict for {index entry} $found {
    lassign $entry orient lx ly ux uy
    if {$orient ni {R0 MY}} {
      lappend problems "$kind $index $orient"
    }
    if {$ly < $core_ly - $tolerance || $ly > $core_ly + [lindex [track_grid $sram_pin_layer y] 1]} {
      lappend problems "$kind $index off the south edge"
    }
  }
}
dict for {index entry} $banks {
  lassign [dict get $tiles $index] orient tile_lx tile_ly tile_ux
  set x [centre $entry]
  if {$x < $tile_lx || $x > $tile_ux} {
    lappend problems "bank $index not under tile $index"
  }
}
set row_lx [lindex [dict get $tiles 0] 1]
set row_ux [lindex [dict get $tiles [expr {$tile_count - 1}]] 3]
dict for {index entry} $psums {
  set x [centre $entry]
  if {$index in $psum_end_west || $index in $psum_end_east} {
    # named in the setup to stand at the die's west or east end, beside the tile row
    if {$index in $psum_end_west && [lindex $entry 3] > $row_lx} {
      lappend problems "psum $index not west of the tile row"
    }
    if {$index in $psum_end_east && [lindex $entry 1] < $row_ux} {
      lappend problems "psum $index not east of the tile row"
    }
    continue
  }
  set west [centre [dict get $banks [expr {2 * $index}]]]
  set east [centre [dict get $banks [expr {2 * $index + 1}]]]
  if {$x < $west || $x > $east} {
    lappend problems "psum $index not between banks [expr {2 * $index}] and [expr {2 * $index + 1}]"
  }
}
set west [centre [dict get $banks [expr {$tile_count / 2 - 1}]]]
set east [centre [dict get $banks [expr {$tile_count / 2}]]]
dict for {index entry} $queues {
  set x [centre $entry]
  if {$x < $west || $x > $east} {
    lappend problems "queue $index not in the middle"
  }
}
check sram_row [expr {[llength $problems] == 0}] \
  "[dict size $banks] banks, [dict size $psums] psums, [dict size $queues] queues [lrange $problems 0 3]"

# no cell inside an SRAM's keep-out, no SRAM keep-out over a tile
set intruders 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend macros [box_um [$inst getBBox]]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_um [$inst getBBox]] lx ly ux uy
  foreach box $macros {
    lassign $box mlx mly mux muy
    if {$ux > $mlx - $sram_halo + $tolerance && $lx < $mux + $sram_halo - $tolerance \
        && $uy > $mly - $sram_halo + $tolerance && $ly < $muy + $sram_halo - $tolerance} {
      incr intruders
      break
    }
  }
}
set overlaps 0
foreach box $macros {
  lassign $box mlx mly mux muy
  dict for {index entry} $tiles {
    lassign $entry orient lx ly ux uy
    if {$mux + $sram_halo > $lx && $mlx - $sram_halo < $ux && $muy + $sram_halo > $ly} {
      incr overlaps
    }
  }
}
check keep_outs [expr {$intruders == 0 && $overlaps == 0}] \
  "$intruders cells inside a ${sram_halo} um SRAM keep-out, $overlaps SRAM keep-outs over a tile"

# tile chains reach their own ports
set wrong {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master || ![regexp $tile_pattern [$inst getName] -> index]} {
    continue
  }
  for {set k 0} {$k < $scan_block_chains} {incr k} {
    set port [expr {$index * $scan_block_chains + $k}]
    set input [[$inst findITerm scan_in\[$k\]] getNet]
    if {$input eq "NULL" || [trace_to_port $input backward] ne "scan_in\[$port\]"} {
      lappend wrong "$index/scan_in\[$k\]"
    }
    set output [[$inst findITerm scan_out\[$k\]] getNet]
    if {$output eq "NULL" || [trace_to_port $output forward] ne "scan_out\[$port\]"} {
      lappend wrong "$index/scan_out\[$k\]"
    }
  }
}
check tile_chains [expr {[llength $wrong] == 0}] \
  "[expr {$tile_count * $scan_block_chains}] chains, [llength $wrong] not at their ports [lrange $wrong 0 3]"

# engine bus pins at the offsets of the first tile's bus pins
set tile0 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master && [regexp $tile_pattern [$inst getName] -> index] && $index == 0} {
    set tile0 $inst
  }
}
set apart 0
set compared 0
if {$tile0 ne ""} {
  set tile0_y [microns [lindex [$tile0 getLocation] 1]]
  dict for {bit pair} $offsets {
    set mterm [[$tile0 getMaster] findMTerm rbus_in\[$bit\]]
    if {$mterm eq "NULL" || ![dict exists $pair rbus_in]} {
      incr apart
      continue
    }
    set box [$mterm getBBox]
    set y [expr {$tile0_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    if {abs($y - [dict get $pair rbus_in]) > $tolerance} {
      incr apart
    }
    incr compared
  }
}
check bus_tile_offsets [expr {$compared > 0 && $apart == 0}] "$compared bits compared with u_tile0, $apart apart"
