# Extraction of a routed DEF in OpenROAD, with the via cuts at the kit's resistances:
# the technology LEF gives the cut layers none, and the kit's RC file gives them for the
# wire estimates alone, in kilohms a cut.
#
# usage: openroad -no_splash -no_init -threads N -exit flow/lib/wire_extract.tcl, with
# WIRES_LEFS (the LEF files, the technology's first), WIRES_DEF, WIRES_RC (the kit's RC
# file, setRC.tcl), WIRES_RULES (the kit's extraction rules) and WIRES_SPEF (written)

foreach name {WIRES_LEFS WIRES_DEF WIRES_RC WIRES_RULES WIRES_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "wire_extract: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(WIRES_LEFS) [list $::env(WIRES_DEF) $::env(WIRES_RC) $::env(WIRES_RULES)]] {
  if {![file readable $file]} {
    puts "wire_extract: cannot read $file"
    exit 1
  }
}
file delete -force $::env(WIRES_SPEF)

foreach lef $::env(WIRES_LEFS) {
  read_lef $lef
}
read_def $::env(WIRES_DEF)

set tech [ord::get_db_tech]
set cuts {}
set channel [open $::env(WIRES_RC)]
while {[gets $channel line] >= 0} {
  if {![string match "*set_layer_rc*-via*" $line]} {
    continue
  }
  if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+([0-9.eE+-]+)\s*$} $line -> via kilohms]} {
    puts "wire_extract: cannot read the via line '$line' of $::env(WIRES_RC)"
    exit 1
  }
  set layer [$tech findLayer $via]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
    puts "wire_extract: $::env(WIRES_RC) names $via, which is no cut layer of the technology"
    exit 1
  }
  $layer setResistance [expr {$kilohms * 1000.0}]
  lappend cuts [format "%s %.1f" $via [expr {$kilohms * 1000.0}]]
}
close $channel
if {![llength $cuts]} {
  puts "wire_extract: $::env(WIRES_RC) gives no via resistance"
  exit 1
}
puts "wire_extract: via cuts in ohms: [join $cuts {, }]"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(WIRES_RULES)
write_spef $::env(WIRES_SPEF)
if {![file exists $::env(WIRES_SPEF)] || [file size $::env(WIRES_SPEF)] == 0} {
  puts "wire_extract: no SPEF written"
  exit 1
}
puts "wire_extract: wrote $::env(WIRES_SPEF)"
