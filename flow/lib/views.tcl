source [file dirname [info script]]/common.tcl
source $flow_root/flow/$flow_block/setup.tcl
set corner [lindex [flow_corners] 0]

# hard blocks read by their own views
set blocks {}
foreach lib $block_libs {
  if {[llength $lib] == 2} {
    lappend blocks [regsub {_%s\.lib$} [file tail [lindex $lib 0]] ""]
  }
}

# The driving cell on the clock port would count into every arc of the view, so the
# views are written from a copy of the functional constraints without driving cells.
# The scan enable is left free in the copy and the scan data ports are no false paths
# there, so that one view serves both modes and the level above can time the chains
# through the block in shift. The derates that the constraints set on the blocks are
# left out too (see below).
set constraints [open $flow_sdc]
set view_sdc $flow_out/view_$corner.sdc
set copy [open $view_sdc w]
foreach line [split [read $constraints] \n] {
  set line [string trim $line]
  set block_derate 0
  foreach block $blocks {
    if {[regexp "^set_timing_derate .*/$block\\M" $line]} {
      set block_derate 1
    }
  }
  if {![string match set_driving_cell* $line] && ![regexp {^set_case_analysis .*scan_en} $line]
      && ![regexp {^set_false_path .*scan_(in|out)} $line] && !$block_derate} {
    puts $copy $line
  }
}
close $constraints
close $copy
set flow_sdc $view_sdc
set flow_shift_sdc ""

# The model writer leaves every delay arc without derates, a block's arcs as its view
# gives them, and view_derate.py then scales each whole arc. A block view holds the block's
# derates already, so the session reads a copy with them taken out, and without the
# constraints' derate on the block the session derates it as its own cells. The block's
# part of each path is then derated once.
set plain_libs {}
foreach lib $block_libs {
  if {[llength $lib] != 2} {
    lappend plain_libs $lib
    continue
  }
  set late [corner_file [lindex $lib 0] $corner]
  set plain $flow_out/view_plain_[file tail $late]
  set plain_early [file rootname $plain]_early.lib
  exec python3 $flow_root/flow/lib/view_derate.py --remove $view_sdc $late $plain >@ stdout
  exec tclsh $flow_root/flow/lib/early_view.tcl $plain $plain_early
  lappend plain_libs [list $plain $plain_early]
}
set block_libs $plain_libs
load_stage final

# one corner in each session, clock latency of the routed tree included
read_timing extracted
file copy -force $flow_out/extracted.spef $flow_out/${design}_$corner.spef
report_corners view
write_timing_model -library_name ${design}_$corner -cell_name $design $flow_out/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $flow_out/$design.lef
}
