source [file dirname [info script]]/common.tcl
source $flow_root/flow/$flow_block/setup.tcl
set corner [string tolower [flow_env FLOW_CORNER SS]]

# The driving cell on the clock port would count into every arc of the view, so the
# view is written from a copy of the constraints without driving cells.
set constraints [open $flow_sdc]
set view_sdc $flow_out/view_$corner.sdc
set copy [open $view_sdc w]
foreach line [split [read $constraints] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy $line
  }
}
close $constraints
close $copy
set flow_sdc $view_sdc
load_stage place

# one corner in each session, clock still ideal at this stage
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $flow_out/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $flow_out/$design.lef
}
