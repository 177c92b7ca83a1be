# times in ps, loads in fF

# core and APB clocks
create_clock -name clk -period 709 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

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

# the SRAM macros have a typical view only, so their own delays carry 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# the tile views are written with the tile's own 5% derates in them, so the tile
# instances are not derated a second time here
if {[llength [get_lib_cells -quiet */rajgir_tile]]} {
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */rajgir_tile]
  set_timing_derate -late 1.0 -cell_delay [get_lib_cells */rajgir_tile]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports rbus_out*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# AXI4 read master
set_input_delay {*}$core -max 355 [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast}]
set_input_delay {*}$core -min 0 [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast}]
set_output_delay {*}$core -max 355 [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arid* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_rready}]
set_output_delay {*}$core -min 0 [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arid* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_rready}]

# A stream in, C stream out
set_input_delay {*}$core -max 285 [get_ports {a_valid a_data* c_ready}]
set_input_delay {*}$core -min 0 [get_ports {a_valid a_data* c_ready}]
set_output_delay {*}$core -max 285 [get_ports {a_ready c_valid c_data*}]
set_output_delay {*}$core -min 0 [get_ports {a_ready c_valid c_data*}]

# reduction bus
set_input_delay {*}$core -max 250 [get_ports rbus_in*]
set_input_delay {*}$core -min 0 [get_ports rbus_in*]
set_output_delay {*}$core -max 250 [get_ports rbus_out*]
set_output_delay {*}$core -min 0 [get_ports rbus_out*]

# scan pins are static in this mode and get 40% of their clock's period, and the last
# chain holds the APB flops, so its pins count from pclk
set core_scan_in [get_ports {scan_en scan_in[*]}]
set core_scan_out [get_ports {scan_out[*]}]
set core_scan_in [delete_from_list $core_scan_in [get_ports {scan_in[79]}]]
set core_scan_out [delete_from_list $core_scan_out [get_ports {scan_out[79]}]]
set_input_delay {*}$core -max 284 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 284 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[79]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[79]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[79]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[79]}]

# No scan data moves in this mode, since scan_en is held at 0 above. The tile's timing
# views keep scan_en free so that they also serve the shift mode, so the tile's scan
# outputs and the flops' scan inputs would still be timed here: the scan data ports are
# false paths in this mode, and the shift mode times every chain.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# APB3 slave
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# each reset is asserted asynchronously into its reset synchronizer, so it is bounded
# by one core period
set_max_delay 709 -ignore_clock_latency -from [get_ports {rst_n prst_n}]
# asynchronous reset assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n prst_n}]

# the APB registers and the core exchange request and acknowledge through two-flop
# synchronizers with the data held stable meanwhile, so one core period bounds each way
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 709 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the two clocks have no phase relation, so no hold check is meaningful across them
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
