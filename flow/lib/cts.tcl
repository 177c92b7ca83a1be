source [file dirname [info script]]/common.tcl
source $flow_root/flow/$flow_block/setup.tcl
load_stage place

estimate_parasitics -placement
source $flow_root/flow/$flow_block/clock.tcl
run_hook clock
detailed_placement
check_placement -verbose
connect_supplies

# port budgets now count from the mean arrival at the registers
read_timing placement
report_corners tree

# setup, then hold at both corners with the margin that flat timing takes off a block
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_corners repaired
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage cts
