# usage: tclsh scripts/flat_compare.tcl LIMIT_PS FLAT VIEW [FLAT VIEW ...], with the
# slack tables that flat_timing.tcl writes

set limit [lindex $argv 0]
set pairs [lrange $argv 1 end]
if {![string is double -strict $limit] || [llength $pairs] == 0 || [llength $pairs] % 2} {
  puts "flat_compare: give a limit in ps and pairs of flat and view tables"
  exit 2
}

# ports that the functional mode leaves untimed on purpose, on both sides
set untimed {
  scan_en                 "held at 0 by case analysis in the functional mode"
  scan_in*                "false paths in the functional mode, where the shift mode times the chains"
  scan_out*               "false paths in the functional mode, where the shift mode times the chains"
  {feed_data\[2[4-9]\]}   "bits 31:24 of a B entry, which no tile register stores"
  {feed_data\[3[01]\]}    "bits 31:24 of a B entry, which no tile register stores"
  {feed_data\[5[6-9]\]}   "bits 63:56 of a B entry, which no tile register stores"
  {feed_data\[6[0-3]\]}   "bits 63:56 of a B entry, which no tile register stores"
  {replay_data\[4[89]\]}  "bits 63:48 of a spill word, zero by the format and never read"
  {replay_data\[5[0-9]\]} "bits 63:48 of a spill word, zero by the format and never read"
  {replay_data\[6[0-3]\]} "bits 63:48 of a spill word, zero by the format and never read"
}

proc read_table {file} {
  if {![file exists $file]} {
    puts "flat_compare: $file is missing"
    exit 1
  }
  set channel [open $file]
  set title [string range [gets $channel] 2 end]
  set ports {}
  while {[gets $channel line] >= 0} {
    lassign $line tile port direction loads slack
    dict set ports "$tile $port" [list $direction $loads $slack]
  }
  close $channel
  return [list $title $ports]
}

proc untimed_reason {port} {
  foreach {pattern reason} $::untimed {
    if {[string match $pattern $port]} {
      return $reason
    }
  }
  return ""
}

set failed 0
foreach {flat_file view_file} $pairs {
  lassign [read_table $flat_file] flat_title flat
  lassign [read_table $view_file] view_title view
  puts "\n$view_title against $flat_title"

  set rows {}
  set skipped {}
  dict for {key item} $flat {
    lassign $item direction loads flat_slack
    lassign $key tile port
    if {![dict exists $view $key]} {
      puts "  cannot time $tile/$port: no such port in the view session"
      set failed 1
      continue
    }
    set view_slack [lindex [dict get $view $key] 2]
    if {$flat_slack eq "INF" || $view_slack eq "INF"} {
      set reason [untimed_reason $port]
      if {$flat_slack eq $view_slack && $reason ne ""} {
        dict lappend skipped $reason $tile/$port
      } else {
        puts "  cannot time $tile/$port: flat $flat_slack, view $view_slack"
        set failed 1
      }
      continue
    }
    lappend rows [list [expr {$view_slack - $flat_slack}] $tile $port $direction $flat_slack $view_slack]
  }
  dict for {key item} $view {
    if {![dict exists $flat $key]} {
      puts "  cannot time [join $key /]: no such port in the flat session"
      set failed 1
    }
  }

  # largest differences, and the worst of each port group
  set rows [lsort -real -decreasing -index 0 [lmap row $rows {linsert $row 0 [expr {abs([lindex $row 0])}]}]]
  puts [format "  %-10s %-18s %-6s %10s %10s %10s" tile port dir flat view difference]
  foreach row [lrange $rows 0 19] {
    lassign $row size difference tile port direction flat_slack view_slack
    puts [format "  %-10s %-18s %-6s %10.1f %10.1f %+10.1f" $tile $port [string range $direction 0 2] $flat_slack $view_slack $difference]
  }
  set groups {}
  foreach row $rows {
    lassign $row size difference tile port
    regsub {\[[0-9]+\]$} $port {} group
    dict lappend groups $group [list $difference $tile/$port]
  }
  puts [format "\n  %-14s %6s %8s %8s  %s" group ports mean worst at]
  foreach group [lsort [dict keys $groups]] {
    set items [dict get $groups $group]
    set mean [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
    lassign [lindex $items 0] difference where
    puts [format "  %-14s %6d %+8.1f %+8.1f  %s" $group [llength $items] $mean $difference $where]
  }
  dict for {reason ports} $skipped {
    puts "  untimed on both sides, [llength $ports] ports: $reason"
  }
  set over 0
  foreach row $rows {
    if {[lindex $row 0] > $limit} {
      incr over
    }
  }
  puts [format "  %d of %d ports differ by more than %.1f ps" $over [llength $rows] $limit]
  if {$over || ![llength $rows]} {
    set failed 1
  }
}
exit $failed
