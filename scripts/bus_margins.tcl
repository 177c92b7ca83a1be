# usage: tclsh scripts/bus_margins.tcl FLOW_LOG TABLE [TABLE ...], with the flow's final log of
# the engine and the view tables that engine_timing.tcl writes (views style, one a corner)

set width 512
lassign $argv flow_log
set tables [lrange $argv 1 end]
if {[llength $tables] == 0} {
  puts "bus_margins: give the flow's final log and at least one view table"
  exit 2
}

proc fail {message} {
  puts "bus_margins: $message"
  exit 1
}

# mean clk arrival over the registers, as the flow reports it for each corner
if {![file exists $flow_log]} {
  fail "$flow_log is missing"
}
set channel [open $flow_log]
set means {}
foreach line [split [read $channel] \n] {
  if {[regexp {^flow: (\w+)_clk_latency_(ss|tt|ff)\s+\S+ to \S+, mean (-?[0-9.]+), ([0-9]+) registers} \
      $line -> stage corner mean registers]} {
    dict set means $corner [list $mean $registers $stage]
  }
}
close $channel

set failed 0
puts [format "%-9s %-6s %-6s %8s %8s %8s  %s" port check corner slack mean margin "worst bit"]
foreach table $tables {
  if {![file exists $table]} {
    fail "$table is missing"
  }
  set channel [open $table]
  set title [gets $channel]
  if {![regexp {^# views \S+ (ss|tt|ff) slack in ps} $title -> corner]} {
    fail "$table is not a view table of engine_timing.tcl"
  }
  if {![dict exists $means $corner]} {
    fail "$flow_log gives no mean clk arrival at $corner"
  }
  lassign [dict get $means $corner] mean registers stage
  set slacks {}
  while {[gets $channel line] >= 0} {
    lassign $line port direction setup hold
    if {[regexp {^(rbus_in|rbus_out)\[([0-9]+)\]$} $port -> group bit]} {
      dict set slacks $group $bit [list $setup $hold]
    }
  }
  close $channel

  # The table's port delays count from the clock edge at the engine's clock pin, and the
  # budgets from the mean register arrival. Moving the reference by the mean delays an
  # input's arrival and an output's required time alike, so setup and hold shift by it in
  # opposite directions on the two sides.
  set shift {rbus_in {setup -1 hold 1} rbus_out {setup 1 hold -1}}
  foreach group {rbus_in rbus_out} {
    if {![dict exists $slacks $group] || [dict size [dict get $slacks $group]] != $width} {
      fail "$table holds [expr {[dict exists $slacks $group] ? [dict size [dict get $slacks $group]] : 0}] bits of $group, $width expected"
    }
    foreach check {setup hold} index {0 1} {
      set worst {}
      dict for {bit pair} [dict get $slacks $group] {
        set slack [lindex $pair $index]
        if {$slack eq "INF" || ![string is double -strict $slack]} {
          fail "$group\[$bit\] has no $check slack in $table ($slack)"
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $bit]
        }
      }
      lassign $worst slack bit
      set margin [expr {$slack + [dict get $shift $group $check] * $mean}]
      puts [format "%-9s %-6s %-6s %+8.1f %8.1f %+8.1f  %s\[%d\]" $group $check $corner $slack $mean $margin $group $bit]
      if {$margin < 0} {
        set failed 1
      }
    }
  }
  puts [format "# %s: mean clk arrival %.1f ps over %d registers (%s, %s_clk_latency_%s)" \
    $corner $mean $registers [file tail $flow_log] $stage $corner]
}
exit $failed
