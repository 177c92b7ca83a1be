source [file dirname [info script]]/common.tcl
source $flow_root/flow/$flow_block/setup.tcl
load_stage floorplan

proc add_straps {grid straps} {
  foreach {layer strap} $straps {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] \
      -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
      -offset [dict get $strap offset]
  }
}

proc add_connects {grid connects} {
  foreach connect $connects {
    lassign $connect lower upper cut_pitch max_rows
    set options {}
    if {$cut_pitch ne ""} {
      lappend options -cut_pitch $cut_pitch
    }
    if {$max_rows ne ""} {
      lappend options -max_rows $max_rows
    }
    add_pdn_connect -grid $grid -layers [list $lower $upper] {*}$options
  }
}

connect_supplies
set_voltage_domain -power VDD -ground VSS

# core grid
define_pdn_grid -name core -pins $supply_pin_layer
foreach layer $grid_rails {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
add_straps core $grid_straps
add_connects core $grid_connects

# macro grids
foreach {name grid} $macro_grids {
  define_pdn_grid -name $name -macro -cells [dict get $grid cells] \
    -orient [dict get $grid orient] -halo [dict get $grid halo] -grid_over_boundary
  add_straps $name [dict get $grid straps]
  add_connects $name [dict get $grid connects]
}

pdngen
run_hook pdn

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
