source [file dirname [info script]]/common.tcl
source $flow_root/flow/$flow_block/setup.tcl
load_stage scan

global_placement -timing_driven -density $place_density
run_hook global_placed

# a buffer at every port that switches, so each port sees one known load; outputs that
# are constant in the functional mode, such as the gated scan outputs, are left out by
# buffer_ports and get theirs one by one
buffer_ports
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set name [$bterm getName]
      insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
        -buffer_name port_[regsub -all {[][]} $name _] -net_name port_[regsub -all {[][]} $name _]
    }
  }
}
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
