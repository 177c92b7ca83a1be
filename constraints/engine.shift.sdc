# times in ps, loads in fF

# both clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# clock tree slew at every corner; the tree is built to it at the slow corner, which keeps
# clock pins within 60 ps at the typical one
set_max_transition 70 -clock_path [all_clocks]

# scan enable is held high in shift, so that only the chains are timed at the shift rate
set_case_analysis 1 [get_ports scan_en]
# both resets stay released for the whole shift
set_case_analysis 1 [get_ports {rst_n prst_n}]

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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# core ports at 40% of the shift period
set inputs [get_ports {scan_in[*] m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast a_valid a_data* c_ready rbus_in*}]
set outputs [get_ports {scan_out[*] m_axi_arvalid m_axi_araddr* m_axi_arid* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_rready a_ready c_valid c_data* rbus_out*}]
set inputs [delete_from_list $inputs [get_ports {scan_in[79]}]]
set outputs [delete_from_list $outputs [get_ports {scan_out[79]}]]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs

# APB ports and the last scan chain, which holds the APB flops, at 40% of the shift period
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[79]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[79]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[79]}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[79]}]

# the APB registers and the core exchange request and acknowledge through two-flop
# synchronizers with the data held stable meanwhile, so one core period bounds each way
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 709 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the two clocks have no phase relation, so no hold check is meaningful across them
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
