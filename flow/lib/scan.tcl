source [file dirname [info script]]/common.tcl
source $flow_root/flow/$flow_block/setup.tcl
load_stage pdn
set block [ord::get_db_block]

proc kept_out {name} {
  foreach pattern $::scan_keep_out {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the stock scan replacement crashes on this kit, so flops are swapped here
proc swap_to_scan {inst enable_net} {
  set block [ord::get_db_block]
  set master [scan_master_for [$inst getMaster]]
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    lappend nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $name]
  foreach {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  return $scan_inst
}

# a port net loses its constant driver before a chain drives it
proc free_port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$inst getMaster] getName]]} {
        set used 0
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $inst
        }
      }
    }
  }
  return $net
}

proc port_net {port} {
  return [[[ord::get_db_block] findBTerm $port] getNet]
}

set enable_net [port_net scan_en]
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  if {[is_scan_candidate $inst]} {
    if {[kept_out [$inst getName]]} {
      lappend skipped [$inst getName]
    } else {
      swap_to_scan $inst $enable_net
      incr swapped
    }
  }
}
report_value scan_flops_swapped $swapped
report_value scan_flops_kept_out [llength $skipped]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDFH* $master] \
      && ![kept_out [$inst getName]] && ![string match ICG* $master]} {
    puts "flow: flop left out of scan: [$inst getName] ($master)"
  }
}

# first placement for the chain order and the south pins
global_placement -skip_io -density $place_density
place_south_ports
run_hook scan_placed

source $flow_root/flow/lib/stitch.tcl
connect_supplies

save_stage scan
