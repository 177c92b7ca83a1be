source [file dirname [info script]]/common.tcl
source $flow_root/flow/$flow_block/setup.tcl
load_stage scan

global_placement -timing_driven -density $place_density
run_hook global_placed

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
run_hook placed

# reports at the slow corner with the 5% derates
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage place
