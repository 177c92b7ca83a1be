# east-west wires across each SRAM column against its horizontal tracks: a trial
# placement gives the cells a position, and the cells are unplaced again after it
proc terminal_xs {net} {
  set xs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isPlaced]} {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs [microns $x]
      } else {
        lappend xs [microns [lindex [$inst getLocation] 0]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  return $xs
}

proc layer_tracks {layer height} {
  lassign [track_grid $layer y] origin pitch
  if {$layer eq "M2"} {
    set pitch [expr {$::row_height / 7}]
  }
  return [expr {int($height / $pitch)}]
}

global_placement -skip_io -density $place_density

set columns {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set box [$inst getBBox]
    lappend columns [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getName]]
  }
}
set spans {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set xs [terminal_xs $net]
  if {[llength $xs] > 1} {
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}
set band_top [expr {$tile_y}]
foreach column [lsort -real -index 0 $columns] {
  lassign $column lx ux top name
  set crossing 0
  foreach span $spans {
    if {[lindex $span 0] < $lx && [lindex $span 1] > $ux} {
      incr crossing
    }
  }
  set over [layer_tracks M6 [expr {$top - $core_margin}]]
  set beside 0
  foreach layer {M2 M4 M6} {
    incr beside [layer_tracks $layer [expr {$band_top - $top}]]
  }
  puts [format "flow: column %-26s x %7.2f  wires %5d  tracks over %5d  beside %5d  use %3.0f%%" \
    $name $lx $crossing $over $beside [expr {100.0 * $crossing / ($over + $beside)}]]
}

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match *TAPCELL* [$master getName]]} {
    $inst setPlacementStatus NONE
  }
}
