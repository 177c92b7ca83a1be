# times in ps, loads in fF

# scan shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clock tree slew at every corner; the tree is built to it at the slow corner, which keeps
# clock pins within 60 ps at the typical one
set_max_transition 70 -clock_path [all_clocks]

# scan enable is held high in shift, so that only the chains are timed at the shift rate
set_case_analysis 1 [get_ports scan_en]
# reset stays released for the whole shift
set_case_analysis 1 [get_ports rst_n]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk]

# every port at 40% of the shift period
set inputs [get_ports {scan_in* rbus_in* feed_* res_ready spill_ready replay_*}]
set outputs [all_outputs]
set_input_delay {*}$shift -max 4000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 4000 $outputs
set_output_delay {*}$shift -min 0 $outputs
