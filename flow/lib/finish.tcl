source [file dirname [info script]]/common.tcl
source $flow_root/flow/$flow_block/setup.tcl
load_stage route

# repair on extracted wires, routed again where cells changed
read_timing extracted
report_corners routed
run_hook routed

filler_placement $filler_cells
connect_supplies
check_placement -verbose
detailed_route -check_only -output_drc $flow_out/final_drc.rpt

# extraction drops the router's patches, so the database is written first
write_db $flow_out/final.odb
write_def $flow_out/final.def
write_verilog $flow_out/final.v

read_extraction $flow_out/final.spef
report_corners final
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
