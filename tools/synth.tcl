set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

# cells first, since the first library sets the units, and macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# kit cells the platform keeps out of synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG*}

# flops without a scan twin are barred, because the scan swap after the floorplan
# needs an SDFH or SDFL of the same edge for every register
set_dont_use {DFFHQx4_* DFFLQx4_* SDF*}

# flops and clock gates stay LVT, and RVT is read only for the clock gate cell that
# the RTL instantiates
set_dont_use {DFF*_ASAP7_75t_SL *_ASAP7_75t_R}

read_rtl -top $top {*}$::env(SYNTH_FILES)
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}

# registers pair by name with the RTL for the sign-off equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_reset_inputs $::env(SYNTH_RESETS)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# port budgets count from the mean clock arrival at the registers, as sign-off times
# them, so the clock tree must not be charged to the ports a second time
set_clock_latency 0 [all_clocks]

# instantiated clock gates stay as placed
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out/stages

write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
