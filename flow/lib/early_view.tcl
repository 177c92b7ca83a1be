lassign $argv late_file early_file

proc group_key {lines} {
  set related ""
  set type ""
  set marked 0
  foreach line $lines {
    regexp {related_pin : "([^"]+)"} $line -> related
    regexp {timing_type : ([a-z_]+)} $line -> type
    if {[string match *sdf_cond* $line]} {
      set marked 1
    }
  }
  return [list $related $type $marked]
}

# The timing model holds each clock-to-output arc twice: the late delays, and the early
# ones in a group marked by sdf_cond. The early view keeps only the marked group of each
# such pair, so that a reader which takes the first arc it finds gets the early one.
proc flush_pin {out pin_lines} {
  set marked {}
  foreach item $pin_lines {
    lassign $item kind lines
    if {$kind eq "timing"} {
      lassign [group_key $lines] related type is_marked
      if {$is_marked} {
        dict set marked "$related $type" 1
      }
    }
  }
  foreach item $pin_lines {
    lassign $item kind lines
    if {$kind eq "timing"} {
      lassign [group_key $lines] related type is_marked
      if {!$is_marked && [dict exists $marked "$related $type"]} {
        continue
      }
    }
    puts $out [join $lines \n]
  }
}

set in [open $late_file]
set out [open $early_file w]
set depth 0
set pin_depth -1
set pin_lines {}
set group {}
set in_timing 0
while {[gets $in line] >= 0} {
  if {[regexp {^library \(([^)]+)\)} $line -> name]} {
    set line "library (${name}_early) \{"
  }
  set opens [regexp -all {\{} $line]
  set closes [regexp -all {\}} $line]
  if {$pin_depth < 0 && [regexp {^\s*pin\(} $line]} {
    set pin_depth $depth
    set pin_lines [list [list text [list $line]]]
  } elseif {$pin_depth >= 0 && !$in_timing && [regexp {^\s*timing\(\)} $line]} {
    set in_timing 1
    set timing_depth $depth
    set group [list $line]
  } elseif {$in_timing} {
    lappend group $line
  } elseif {$pin_depth >= 0} {
    lappend pin_lines [list text [list $line]]
  } else {
    puts $out $line
  }
  incr depth [expr {$opens - $closes}]
  if {$in_timing && $depth == $timing_depth} {
    lappend pin_lines [list timing $group]
    set in_timing 0
  }
  if {$pin_depth >= 0 && !$in_timing && $depth == $pin_depth} {
    flush_pin $out $pin_lines
    set pin_depth -1
  }
}
close $in
close $out
