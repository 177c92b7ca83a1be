# the final netlist with the supply pins of every instance connected, for the level above
read_db $::env(HANDOFF_DB)
write_verilog -include_pwr_gnd $::env(HANDOFF_OUT)
