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
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid $grid -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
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

# Over a macro whose layers end below M5, M6 is the only layer across, and the stacks
# from M5 to M8, with their M6 and M7 pads, would block a fifth of its tracks there.
# The M5 straps over such a macro reach M8 through the stacks beyond its edges.
if {[info exists stack_free_macros]} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $stack_free_macros} continue
    set macro [$inst getBBox]
    foreach net {VDD VSS} {
      foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
            set layer [[$via getBottomLayer] getName]
          } else {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {M6 M7}} continue
          }
          if {$layer ni {M5 M6 M7}} continue
          set box [$shape getBox]
          if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax]
              && [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
            odb::dbSBox_destroy $shape
            incr removed
          }
        }
      }
    }
  }
  report_value stack_shapes_removed $removed
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
