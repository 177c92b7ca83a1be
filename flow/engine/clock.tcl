set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {$ok} {
    return [list [microns $x] [microns $y]]
  }
  return [inst_centre [$iterm getInst]]
}

proc port_xy {name} {
  foreach pin [[[ord::get_db_block] findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
}

proc place_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set x [snap_down $x $::site_width]
  set y [snap_down $y $::row_height]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net_create {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# branch points under the tile clock pins, west to east
set branches {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $tile_master} {
    lassign [iterm_xy $iterm] x y
    lappend branches [list $x $y $iterm]
  }
}
set branches [lsort -real -index 0 $branches]
if {[llength $branches] != $tile_count} {
  error "clock reaches [llength $branches] tiles, expected $tile_count"
}
set trunk_y [expr {[lindex $branches 0 1] - $trunk_drop}]

# SRAM clock pins off the net until the register tree stands, since the builder would
# give them a macro tree of their own and clock them far from their registers
set srams {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] in $sram_masters} {
    lappend srams $iterm
    $iterm disconnect
  }
}

# every other sink joins the branch of the nearest tile clock pin
set groups {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $tile_master || [$iterm isOutputSignal]} {
    continue
  }
  lassign [iterm_xy $iterm] x y
  set nearest 0
  set distance inf
  for {set index 0} {$index < [llength $branches]} {incr index} {
    set gap [expr {abs($x - [lindex $branches $index 0])}]
    if {$gap < $distance} {
      set distance $gap
      set nearest $index
    }
  }
  dict lappend groups $nearest $iterm
}

# Trunk: each level drives two halves of the branch points below it from the midpoint
# of their extent, so every branch sees the same cells and the same length of wire.
# A long segment gets repeaters at equal steps, the same on both halves.
set trunk_cells {}
set trunk_nets {}
set branch_nets {}
proc trunk_buffer {master name x y input_net} {
  set buffer [place_cell $master $name $x $y]
  lappend ::trunk_cells $buffer
  [$buffer findITerm A] connect $input_net
  set output [clock_net_create ${name}_out]
  [$buffer findITerm Y] connect $output
  return $output
}

proc trunk_segment {input_net from_x from_y to_x to_y master name} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set rise [expr {abs($to_y - $from_y)}]
  set steps [expr {max(1, int(ceil($length / $::trunk_step)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    if {$along <= $rise} {
      set x $from_x
      set y [expr {$from_y + ($to_y > $from_y ? $along : -$along)}]
    } else {
      set y $to_y
      set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($along - $rise)}]
    }
    set input_net [trunk_buffer $::trunk_cell ${name}_step$step $x $y $input_net]
    lappend ::trunk_nets $input_net
  }
  return [trunk_buffer $master $name $to_x $to_y $input_net]
}

proc trunk_level {points input_net from_x label} {
  set x [expr {([lindex $points 0 0] + [lindex $points end 0]) / 2}]
  set output [trunk_segment $input_net $from_x $::trunk_y $x $::trunk_y $::trunk_cell clock_trunk_$label]
  if {[llength $points] == 1} {
    lappend ::branch_nets [list [lindex $points 0 3] $output]
    return
  }
  lappend ::trunk_nets $output
  set half [expr {[llength $points] / 2}]
  trunk_level [lrange $points 0 [expr {$half - 1}]] $output $x ${label}0
  trunk_level [lrange $points $half end] $output $x ${label}1
}

# a strong buffer at the clock pin, so that the port's own driver sees a short wire,
# then the root at the middle of the branch points
lassign [port_xy clk] pin_x pin_y
set port_net [trunk_buffer $trunk_root_cell clock_trunk_port $pin_x $pin_y $clock_net]
lappend trunk_nets $port_net
set points {}
for {set index 0} {$index < [llength $branches]} {incr index} {
  lassign [lindex $branches $index] x y iterm
  lappend points [list $x $y $iterm $index]
}
set root_x [expr {([lindex $points 0 0] + [lindex $points end 0]) / 2}]
set root_net [trunk_segment $port_net $pin_x $pin_y $root_x $trunk_y $trunk_root_cell clock_trunk_root]
lappend trunk_nets $root_net
foreach branch $branches {
  [lindex $branch 2] disconnect
}
dict for {index members} $groups {
  foreach iterm $members {
    $iterm disconnect
  }
}
set half [expr {[llength $points] / 2}]
trunk_level [lrange $points 0 [expr {$half - 1}]] $root_net $root_x 0
trunk_level [lrange $points $half end] $root_net $root_x 1

# trunk wires at twice the width and spacing, for less resistance on the long runs
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# each branch net takes its tile's clock pin and its group of engine sinks, and the tree
# built below it is balanced to the tile's insertion delay from the tile's timing view
foreach entry $branch_nets {
  lassign $entry index net
  $net rename clock_branch_$index
  [lindex $branches $index 2] connect $net
  if {[dict exists $groups $index]} {
    foreach iterm [dict get $groups $index] {
      $iterm connect $net
    }
  }
}
foreach buffer $trunk_cells {
  set_dont_touch [get_cells [$buffer getName]]
}
report_value clock_trunk "[llength $trunk_cells] buffers, [llength $branch_nets] branches at y [format %.2f $trunk_y]"
dict for {index members} $groups {
  report_value clock_branch_$index "[llength $members] engine sinks"
}

# The builder then grows the trees below the branch buffers, behind the clock gates and
# on the APB clock. The trunk is held with dont_touch, because a list of nets to build
# on would leave the gated registers unbalanced against the rest of their branch.
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}
# clock-pin slew is limited at the typical corner, so the tree aims below it at the slow one
set_max_transition $clock_max_slew [all_clocks] -clock_path
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -max_skew $clock_max_skew

# Each SRAM clock pin gets a leaf buffer of its own, beside the leaf buffer of the nearest
# ungated register of the core clock and driven from the same net, so that the SRAM is
# clocked with its registers. Hung on the register leaf itself, its 25 fF pin (some fifty
# register clock pins) would slow the edge at every register of that leaf.
set registers {}
dict for {index members} $groups {
  foreach iterm $members {
    if {[[[$iterm getInst] getMaster] isSequential] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
}
foreach iterm $srams {
  lassign [iterm_xy $iterm] x y
  set best ""
  set distance inf
  foreach register $registers {
    lassign [iterm_xy $register] rx ry
    set gap [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set best [$register getNet]
      set best_register $register
    }
  }
  set leaf_driver ""
  foreach pin [$best getITerms] {
    if {[$pin isOutputSignal]} {
      set leaf_driver [$pin getInst]
    }
  }
  if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} {
    error "leaf net [$best getName] of [[$iterm getInst] getName] has no buffer driving it"
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set name clock_sram_[regsub -all {[^A-Za-z0-9]} [[$iterm getInst] getName] _]
  # halfway to the SRAM, since the partial-sum SRAMs at the die's ends lie some 70 um from
  # their nearest register, and over that wire from one buffer their clock pins passed
  # 60 ps at TT (run 20)
  lassign [iterm_xy $best_register] bx by
  set buffer [place_cell [[$leaf_driver getMaster] getName] $name [expr {($bx + $x) / 2}] [expr {($by + $y) / 2}]]
  [$buffer findITerm A] connect $parent
  set output [clock_net_create ${name}_out]
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  report_value "clock_[[$iterm getInst] getName]" [format "own %s beside %s, from %s, %.1f um from its register" \
    [[$leaf_driver getMaster] getName] [$leaf_driver getName] [$parent getName] $distance]
}
