# usage: sta -no_init -exit scripts/tile_model.tcl, with LIBS, NETLIST, SDC, CORNER and OUT set

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design rajgir_tile
read_sdc $::env(SDC)
write_timing_model -library_name rajgir_tile_$::env(CORNER) -cell_name rajgir_tile $::env(OUT)
