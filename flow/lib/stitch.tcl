# chains by location: the flops of a clock cut by x into strips of equal count, one
# strip a chain, each walked as a serpentine over bands of rows
proc flop_location {inst} {
  lassign [$inst getLocation] x y
  return [list [microns $x] [microns $y]]
}

proc serpentine_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [flop_location $inst] x y
    set row [expr {int($y / $band)}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $inst]
  }
  set order {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc strips {insts count} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [flop_location $inst] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -index 0 -real $keyed] {
    lappend sorted [lindex $item 1]
  }
  set per_strip [expr {int(ceil(double([llength $sorted]) / $count))}]
  set result {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $per_strip}]
    lappend result [lrange $sorted $first [expr {$first + $per_strip - 1}]]
  }
  return $result
}

# the port that a clock pin traces back to, through gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
  return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

proc stitch_chain {name flops in_net out_net enable_net} {
  set block [ord::get_db_block]
  set previous $in_net
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${name}_[$flop getName]_qn]
      [$flop findITerm QN] connect $previous
    }
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_gate_cell] ${name}_out_gate]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $out_net
  lassign [flop_location [lindex $flops end]] x y
  $gate setLocation [dbu $x] [dbu $y]
  $gate setPlacementStatus PLACED
}

# a chain that ends on a synchronizer's first stage fails the crossing checks, so
# the nearest other flop is moved to the end
proc end_clear_of_synchronizers {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $flops $index] getName]
    set first_stage 0
    foreach pattern $::scan_no_end {
      if {[string match $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage} {
      set last [lindex $flops $index]
      return [concat [lreplace $flops $index $index] [list $last]]
    }
  }
  return $flops
}

set domains {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![kept_out [$inst getName]]} {
    dict lappend domains [clock_root $inst] $inst
  }
}

# chains shared out between the clocks by flop count, at least one each
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
set shares {}
set given 0
dict for {clock flops} $domains {
  set share [expr {max(1, int(floor(double($scan_own_chains) * [llength $flops] / $total)))}]
  dict set shares $clock $share
  incr given $share
}

# the largest clock takes the rest and the first ports, so the smaller ones keep the last ports
set by_size [lsort -command {apply {{a b} {
  expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}}}} [dict keys $domains]]
dict incr shares [lindex $by_size 0] [expr {$scan_own_chains - $given}]
set chain 0
foreach clock $by_size {
  foreach strip [strips [dict get $domains $clock] [dict get $shares $clock]] {
    set members [end_clear_of_synchronizers [serpentine_order $strip [expr {4 * $row_height}]]]
    set port [expr {$scan_port_offset + $chain}]
    set in_net  [port_net scan_in\[$port\]]
    set out_net [free_port_net scan_out\[$port\]]
    stitch_chain scan$port $members $in_net $out_net $enable_net
    report_value "scan_chain_$port" "[llength $members] flops on $clock"
    incr chain
  }
}

# chains of hardened blocks brought to the ports; their outputs are gated inside
if {$scan_block_chains > 0} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master || ![regexp $tile_pattern [$inst getName] -> index]} {
      continue
    }
    for {set k 0} {$k < $scan_block_chains} {incr k} {
      set port [expr {$index * $scan_block_chains + $k}]
      set input [$inst findITerm scan_in\[$k\]]
      set output [$inst findITerm scan_out\[$k\]]
      $input disconnect
      $input connect [port_net scan_in\[$port\]]
      $output disconnect
      $output connect [free_port_net scan_out\[$port\]]
    }
    report_value "scan_block_[$inst getName]" "$scan_block_chains chains"
  }
}
