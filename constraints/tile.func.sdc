# times in ps, loads in fF

# core clock
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clock tree slew at every corner; the tree is built to it at the slow corner, which keeps
# clock pins within 60 ps at the typical one
set_max_transition 70 -clock_path [all_clocks]

# scan enable is low in functional operation; the chains are timed in the shift mode,
# and scan_out is the AND of scan_en with the chain's last flop, so it is constant here
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports rbus_out*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# every tile port is registered at the tile edge, so each delay is the engine's side of
# the cycle as the specification budgets it: the tile keeps 156 ps on the south ports and
# 298 ps on each bus port after the setup uncertainty, and meets hold with no minimum delay

# feed words
set_input_delay {*}$core -max 532 [get_ports {feed_data* feed_valid feed_chain feed_kind* feed_mask* feed_value*}]
set_input_delay {*}$core -min 0 [get_ports {feed_data* feed_valid feed_chain feed_kind* feed_mask* feed_value*}]
set_output_delay {*}$core -max 532 [get_ports credit_ret*]
set_output_delay {*}$core -min 0 [get_ports credit_ret*]

# result port
set_input_delay {*}$core -max 532 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 532 [get_ports {res_valid res_col* res_sum* res_row* res_status* res_last res_row_last res_empty res_verdict* res_restart* res_qhigh* res_qempty*}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_col* res_sum* res_row* res_status* res_last res_row_last res_empty res_verdict* res_restart* res_qhigh* res_qempty*}]

# spill and replay
set_input_delay {*}$core -max 532 [get_ports {spill_ready replay_valid replay_chain replay_data*}]
set_input_delay {*}$core -min 0 [get_ports {spill_ready replay_valid replay_chain replay_data*}]
set_output_delay {*}$core -max 532 [get_ports {spill_valid spill_write spill_addr* spill_data*}]
set_output_delay {*}$core -min 0 [get_ports {spill_valid spill_write spill_addr* spill_data*}]

# reduction bus, abutting neighbours
set_input_delay {*}$core -max 390 [get_ports rbus_in*]
set_input_delay {*}$core -min 0 [get_ports rbus_in*]
set_output_delay {*}$core -max 390 [get_ports rbus_out*]
set_output_delay {*}$core -min 0 [get_ports rbus_out*]

# reset and scan, from engine flops
set_input_delay {*}$core -max 250 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$core -max 450 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
