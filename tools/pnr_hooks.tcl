# Each hook runs inside a stage's session, by the name that the stage gives it, and
# reads the stage's settings through ::.

# repair on extracted wires, routed and extracted again each round; a level that names a
# clock slew has its routed tree held to it
proc pnr_hook_routed {} {
  set rules [list -ext_model_file $::platform_dir/rcx_patterns.rules]
  set clock_args [list -max_skew $::clock_max_skew]
  if {[info exists ::clock_repair_slew]} {
    lappend clock_args -max_slew $::clock_repair_slew
  }
  repair_clock_tree {*}$clock_args -extract_args $rules
  pnr_hook_routed_timing
}

# repair of the data paths alone on extracted wires; repair_rounds sets the number of
# rounds, and repair_keep_any_gain keeps a round for any gain and, at the end of a narrow
# miss, moves the clocks of late registers
proc pnr_hook_routed_timing {} {
  set rules [list -ext_model_file $::platform_dir/rcx_patterns.rules]
  set repair_args [list -setup_margin $::setup_margin -hold_margin $::hold_margin -extract_args $rules]
  if {[info exists ::repair_rounds]} {
    lappend repair_args -rounds $::repair_rounds
  }
  if {[info exists ::repair_keep_any_gain] && $::repair_keep_any_gain} {
    lappend repair_args -all_gains
  }
  repair_routed_timing {*}$repair_args
  finish_route
  check_wiring
}

# hand edits on a routed design: the session opened before them, and after them the
# changed cells placed, their nets routed in detail and the markers mended
proc pnr_hook_edits_open {} {
  follow_edits
}

proc pnr_hook_edits_done {} {
  set rules [list -ext_model_file $::platform_dir/rcx_patterns.rules]
  set result [follow_edits -detailed -extract_args $rules]
  puts "edits: $result"
  global_route -end_incremental
  finish_route
  check_wiring
}
