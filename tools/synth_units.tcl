set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

# libraries and cell choices as in synth.tcl
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG*}
set_dont_use {DFFHQx4_* DFFLQx4_* SDF*}
set_dont_use {DFF*_ASAP7_75t_SL *_ASAP7_75t_R}

# report only: every module keeps its ports and is built where it stands, with the
# timing of the whole level, so that its cells can be counted apart
set_keep_hierarchy -all -in_place

read_rtl -top $top {*}$::env(SYNTH_FILES)
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_reset_inputs $::env(SYNTH_RESETS)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_clock_latency 0 [all_clocks]
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize

write_netlist $out/units.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
