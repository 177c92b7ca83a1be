# Each hook runs inside a stage's session, by the name that the stage gives it, and
# reads the stage's settings through ::.

# repair on extracted wires, routed and extracted again each round
proc pnr_hook_routed {} {
  set rules [list -ext_model_file $::platform_dir/rcx_patterns.rules]
  repair_clock_tree -max_skew $::clock_max_skew -extract_args $rules
  repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin -extract_args $rules
  finish_route
  check_wiring
}
