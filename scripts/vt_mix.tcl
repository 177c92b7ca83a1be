# usage: tclsh scripts/vt_mix.tcl NETLIST LIMIT_PERCENT [NAME]

lassign $argv netlist limit name
if {$name eq ""} {
  set name [file rootname [file tail $netlist]]
}

set counts [dict create L 0 SL 0 R 0 macro 0]
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> master instance]} {
    continue
  }
  if {$master in {module input output inout wire assign}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts macro
  }
}
close $file

set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$cells == 0} {
  puts "vt_mix: $name: no standard cell found in $netlist"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "vt_mix: %s: %d cells (LVT %d, SLVT %d, RVT %d), %d macros, SLVT %.1f%% (limit %s%%)" \
  $name $cells [dict get $counts L] [dict get $counts SL] [dict get $counts R] [dict get $counts macro] $share $limit]
exit [expr {$share > $limit}]
