source [file dirname [info script]]/common.tcl
source $flow_root/flow/$flow_block/setup.tcl

read_libraries
read_verilog $flow_netlist
link_design $design
read_constraints

source $flow_root/flow/$flow_block/floorplan.tcl
run_hook floorplan

save_stage floorplan
