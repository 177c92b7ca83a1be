source [file dirname [info script]]/common.tcl
source $flow_root/flow/$flow_block/setup.tcl
load_stage global_route

# the router weighs nets by their slack on the global routes
read_timing global_routing
detailed_route -output_drc $flow_out/route_drc.rpt -verbose 1
check_antennas

save_stage route
