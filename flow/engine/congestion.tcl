# global-route overflow at each SRAM column, over the SRAM and in the band above it,
# read from the congestion report
set overflow {}
set report [open $flow_out/congestion.rpt]
set over 0
while {[gets $report line] >= 0} {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
    set over [expr {max(0, $usage - $capacity)}]
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> lx ly ux uy]} {
    lappend overflow [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}] $over]
  }
}
close $report

set total 0
foreach edge $overflow {
  incr total [lindex $edge 2]
}
report_value global_route_overflow "$total tracks on [llength $overflow] gcell edges"

set band_top [microns [[[ord::get_db_block] getCoreArea] yMax]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $tile_master} {
    set band_top [expr {min($band_top, [microns [[$inst getBBox] yMin]])}]
  }
}
set columns {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set box [$inst getBBox]
    lappend columns [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getName]]
  }
}
foreach column [lsort -real -index 0 $columns] {
  lassign $column lx ux top name
  set over_sram 0
  set over_band 0
  foreach edge $overflow {
    lassign $edge x y tracks
    if {$x < $lx - $sram_halo || $x > $ux + $sram_halo} {
      continue
    }
    if {$y <= $top} {
      incr over_sram $tracks
    } elseif {$y <= $band_top} {
      incr over_band $tracks
    }
  }
  report_value "overflow_[lindex [split $name .] end-1]" [format "x %7.2f  over the SRAM %5d  band above %5d" $lx $over_sram $over_band]
}
