source [file dirname [info script]]/common.tcl
source $flow_root/flow/$flow_block/setup.tcl
load_stage place

estimate_parasitics -placement
source $flow_root/flow/$flow_block/clock.tcl
run_hook clock

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_clock_latency -clock [get_clocks clk]
report_clock_skew
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded

save_stage cts
