# usage: sta -no_init -exit scripts/bus_hop.tcl, with HOP_CORNER (ss, tt or ff) and HOP_OUT set,
# and optionally HOP_VIEWS (the folder of the engine's views, by default build/flow/engine)

set corner [string tolower $::env(HOP_CORNER)]
set out $::env(HOP_OUT)
set views_dir [expr {[info exists ::env(HOP_VIEWS)] ? $::env(HOP_VIEWS) : "build/flow/engine"}]
set width 512

read_liberty -max $views_dir/rajgir_engine_$corner.lib
read_liberty -min $views_dir/rajgir_engine_${corner}_early.lib

# two abutting engines: the west one's bus outputs meet the east one's inputs at the shared
# edge, bit for bit, with no wire between them
set wrapper [file rootname $out]_wrapper.v
set channel [open $wrapper w]
puts $channel "module bus_hop (clk);
  input clk;
  wire \[[expr {$width - 1}]:0\] hop;
  rajgir_engine u_west (.clk(clk), .rbus_out(hop));
  rajgir_engine u_east (.clk(clk), .rbus_in(hop));
endmodule"
close $channel
read_verilog $wrapper
link_design bus_hop

# the core clock and its uncertainty as the engine's constraints set them, both engines
# clocked at the same instant, and no derate on the engines, whose views carry their own
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -through [get_pins u_east/rbus_in*] -format full_clock_expanded -digits 2

set table [open $out w]
puts $table "# bus hop $corner, both engines clocked together: bit, setup slack, hold slack in ps"
set worst_setup {INF ""}
set worst_hold {INF ""}
for {set bit 0} {$bit < $width} {incr bit} {
  set pin [get_pins "u_east/rbus_in\[$bit\]"]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $table "$bit $setup $hold"
  if {$setup eq "INF" || $hold eq "INF"} {
    puts "bus_hop: bit $bit is not timed"
    exit 1
  }
  if {[lindex $worst_setup 0] eq "INF" || $setup < [lindex $worst_setup 0]} {
    set worst_setup [list $setup $bit]
  }
  if {[lindex $worst_hold 0] eq "INF" || $hold < [lindex $worst_hold 0]} {
    set worst_hold [list $hold $bit]
  }
}
close $table

# The east engine's clock may come later than the west one's by up to the hold slack and
# earlier by up to the setup slack.
lassign $worst_setup setup setup_bit
lassign $worst_hold hold hold_bit
puts [format "bus_hop: %s setup %.1f ps (bit %d), hold %.1f ps (bit %d), skew east minus west from %.1f to %+.1f ps" \
  $corner $setup $setup_bit $hold $hold_bit [expr {-$setup}] $hold]
