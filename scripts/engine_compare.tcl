# usage: tclsh scripts/engine_compare.tcl LIMIT_PS FLAT VIEW [FLAT VIEW ...], with the slack
# tables that engine_timing.tcl writes

set limit [lindex $argv 0]
set pairs [lrange $argv 1 end]
if {![string is double -strict $limit] || [llength $pairs] == 0 || [llength $pairs] % 2} {
  puts "engine_compare: give a limit in ps and pairs of flat and view tables"
  exit 2
}

# ports that the functional mode leaves untimed on purpose, on both sides
set untimed {
  {scan_in\[*\]}         both  "false paths in the functional mode, where the shift mode times the chains"
  {scan_out\[*\]}        both  "false paths in the functional mode, where the shift mode times the chains"
  scan_en                both  "held at 0 by case analysis in the functional mode"
  {apb_paddr\[[01]\]}    both  "byte offset of a word address, which no register reads"
  {apb_pwdata\[[2-9]\]}  both  "bits 31:2 of a write, which no register stores"
  {apb_pwdata\[[1-3][0-9]\]} both "bits 31:2 of a write, which no register stores"
  {m_axi_rresp\[0\]}     both  "the low response bit, which the reader does not use"
  {m_axi_arburst\[*\]}   both  "constant, INCR bursts only"
  {m_axi_arsize\[*\]}    both  "constant, 32-byte beats only"
  {m_axi_arlen\[[1-7]\]} both  "constant 0, bursts of one or two beats"
  rst_n                  hold  "asserted asynchronously, no hold relation to either clock"
  prst_n                 hold  "asserted asynchronously, no hold relation to either clock"
}

# Ports bounded only by a maximum delay that ignores clock latency. A view's setup arc
# holds the capture latency inside the engine, so the view reads these paths later by
# that latency, and no Liberty arc can hold the bound. Both figures are printed.
set latency_free {
  rst_n   setup  "core reset, a maximum delay of one core period without clock latency"
  prst_n  setup  "APB reset, a maximum delay of one core period without clock latency"
}

proc latency_free_reason {port check} {
  foreach {pattern checks reason} $::latency_free {
    if {[string match $pattern $port] && $check eq $checks} {
      return $reason
    }
  }
  return ""
}

proc untimed_reason {port check} {
  foreach {pattern checks reason} $::untimed {
    if {[string match $pattern $port] && $checks in [list both $check]} {
      return $reason
    }
  }
  return ""
}

proc read_table {file} {
  if {![file exists $file]} {
    puts "engine_compare: $file is missing"
    exit 1
  }
  set channel [open $file]
  set title [string range [gets $channel] 2 end]
  set ports {}
  set latencies {}
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "latency"} {
      lassign $line - clock early late
      dict set latencies $clock [list $early $late]
    } else {
      lassign $line port direction setup hold
      dict set ports $port [list $direction $setup $hold]
    }
  }
  close $channel
  return [list [lindex [split $title :] 0] $ports $latencies]
}

set failed 0
set summary {}
foreach {flat_file view_file} $pairs {
  lassign [read_table $flat_file] flat_title flat flat_latencies
  lassign [read_table $view_file] view_title view view_latencies
  puts "\n$view_title against $flat_title"

  set rows {}
  set skipped {}
  set bounds {}
  dict for {port item} $flat {
    if {![dict exists $view $port]} {
      puts "  cannot time $port: no such port in the view session"
      set failed 1
      continue
    }
    lassign $item direction flat_setup flat_hold
    lassign [dict get $view $port] - view_setup view_hold
    foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] view_slack [list $view_setup $view_hold] {
      if {$flat_slack eq "INF" || $view_slack eq "INF"} {
        set reason [untimed_reason $port $check]
        if {$flat_slack eq $view_slack && $reason ne ""} {
          dict lappend skipped $reason $port
        } else {
          puts "  cannot compare $check at $port: flat $flat_slack, view $view_slack"
          set failed 1
        }
        continue
      }
      set reason [latency_free_reason $port $check]
      if {$reason ne ""} {
        lappend bounds [format "  not held, %s %s: flat %.1f, view %.1f (%s)" $port $check $flat_slack $view_slack $reason]
        continue
      }
      lappend rows [list [expr {abs($view_slack - $flat_slack)}] [expr {$view_slack - $flat_slack}] \
        $port $direction $check $flat_slack $view_slack]
    }
  }
  dict for {port item} $view {
    if {![dict exists $flat $port]} {
      puts "  cannot time $port: no such port in the flat session"
      set failed 1
    }
  }

  # largest differences, and the worst of each port group
  set rows [lsort -real -decreasing -index 0 $rows]
  puts [format "  %-20s %-4s %-6s %10s %10s %10s" port dir check flat view difference]
  foreach row [lrange $rows 0 14] {
    lassign $row size difference port direction check flat_slack view_slack
    puts [format "  %-20s %-4s %-6s %10.1f %10.1f %+10.1f" $port [string range $direction 0 2] $check $flat_slack $view_slack $difference]
  }
  set groups {}
  foreach row $rows {
    lassign $row size difference port direction check
    regsub {\[[0-9]+\]$} $port {} group
    dict lappend groups "$group $check" [list $difference $port]
  }
  puts [format "\n  %-16s %-6s %6s %8s %8s  %s" group check ports mean worst at]
  foreach key [lsort [dict keys $groups]] {
    set items [dict get $groups $key]
    set mean [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
    set worst [lindex [lsort -real -decreasing -index 0 [lmap item $items {linsert $item 0 [expr {abs([lindex $item 0])}]}]] 0]
    lassign $worst - difference where
    puts [format "  %-16s %-6s %6d %+8.1f %+8.1f  %s" {*}$key [llength $items] $mean $difference $where]
  }
  dict for {reason ports} $skipped {
    puts "  untimed on both sides, [llength $ports] checks: $reason"
  }
  foreach line $bounds {
    puts $line
  }

  # register clock arrival, flat against the views' clock-tree paths
  set latency_over 0
  dict for {clock flat_pair} $flat_latencies {
    if {![dict exists $view_latencies $clock]} {
      puts "  cannot compare the latency of $clock: not in the view session"
      set failed 1
      continue
    }
    foreach side {earliest latest} flat_value $flat_pair view_value [dict get $view_latencies $clock] {
      set difference [expr {$view_value - $flat_value}]
      puts [format "  %s register clock arrival, %s: flat %.1f, view %.1f, difference %+.1f" \
        $side $clock $flat_value $view_value $difference]
      if {abs($difference) > $limit} {
        incr latency_over
      }
    }
  }

  set over 0
  foreach row $rows {
    if {[lindex $row 0] > $limit} {
      incr over
    }
  }
  puts [format "  %d of %d port checks and %d clock arrivals differ by more than %.1f ps" \
    $over [llength $rows] $latency_over $limit]
  if {[llength $rows]} {
    lassign [lindex $rows 0] size difference port direction check
    puts [format "  worst: %s %s, %+.1f ps" $port $check $difference]
    lappend summary [format "%s: worst %s %s %+.1f ps, %d over %.1f ps" $view_title $port $check $difference [expr {$over + $latency_over}] $limit]
  }
  if {$over || $latency_over || ![llength $rows]} {
    set failed 1
  }
}
puts ""
foreach line $summary {
  puts "engine_compare: $line"
}
exit $failed
