source [file dirname [info script]]/common.tcl
source $flow_root/flow/$flow_block/setup.tcl
load_stage eco

filler_placement $filler_cells
connect_supplies
check_placement -verbose
detailed_route -check_only -output_drc $flow_out/final_drc.rpt

# extraction drops the router's patches, so the database is written first
save_stage final

# later timing runs read the final extraction as final.spef
read_timing extracted
file copy -force $flow_out/extracted.spef $flow_out/final.spef
report_corners final
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
