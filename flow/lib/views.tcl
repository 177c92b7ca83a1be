source [file dirname [info script]]/common.tcl
source $flow_root/flow/$flow_block/setup.tcl
set corner [lindex [flow_corners] 0]

# The driving cell on the clock port would count into every arc of the view, so the
# views are written from a copy of the functional constraints without driving cells.
# The scan enable is left free in the copy, so that one view serves both modes and
# the level above can time the chains through the block in shift.
set constraints [open $flow_sdc]
set view_sdc $flow_out/view_$corner.sdc
set copy [open $view_sdc w]
foreach line [split [read $constraints] \n] {
  set line [string trim $line]
  if {![string match set_driving_cell* $line] && ![regexp {^set_case_analysis .*scan_en} $line]} {
    puts $copy $line
  }
}
close $constraints
close $copy
set flow_sdc $view_sdc
set flow_shift_sdc ""
load_stage final

# one corner in each session, clock latency of the routed tree included
read_timing extracted
file copy -force $flow_out/extracted.spef $flow_out/${design}_$corner.spef
report_corners view
write_timing_model -library_name ${design}_$corner -cell_name $design $flow_out/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $flow_out/$design.lef
}
