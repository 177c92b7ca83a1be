source [file dirname [info script]]/common.tcl
source $flow_root/flow/$flow_block/setup.tcl
load_stage cts

# global route, with the congestion map kept for reading over the bus band and the
# SRAM columns
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $flow_out/congestion.rpt -verbose -allow_congestion
run_hook global_routed
if {[file exists $flow_root/flow/$flow_block/congestion.tcl]} {
  source $flow_root/flow/$flow_block/congestion.tcl
}

# repair on the global routes, then the touched nets routed again
read_timing global_routing
report_corners global_route
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies
global_route -end_incremental
estimate_parasitics -global_routing
report_corners repaired

save_stage global_route
