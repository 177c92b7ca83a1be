set block [ord::get_db_block]
set db [ord::get_db]

# macros by master and name
proc macros_of {masters pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters && [regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

set tiles [macros_of [list $tile_master] $tile_pattern]
set banks [macros_of $sram_masters $bank_pattern]
set psums [macros_of $sram_masters $psum_pattern]
set queues [macros_of $sram_masters $queue_pattern]
foreach {kind found expected} [list tiles $tiles $tile_count banks $banks $tile_count \
                                 psums $psums [expr {$tile_count / 2}] queues $queues 2] {
  if {[dict size $found] != $expected} {
    error "found [dict size $found] $kind, expected $expected"
  }
}

set tile_width  [microns [[$db findMaster $tile_master] getWidth]]
set tile_height [microns [[$db findMaster $tile_master] getHeight]]

# outline: tiles, SRAMs and engine cells at the target utilization
set logic [expr {[logic_area] + [port_buffer_area]}]
set macros [block_area]
set core_area [expr {($logic + $macros) / $utilization}]
set die_width_goal [expr {sqrt($core_area * $aspect_ratio)}]
# the tile pitch is a whole number of grid steps, so that every tile's pins land on the
# engine's tracks, and the channel takes up the rest
set tile_pitch [snap_up [expr {$tile_width + $tile_channel}] $tile_x_grid]
set channel [expr {$tile_pitch - $tile_width}]
set row_width [expr {$tile_count * $tile_width + ($tile_count - 1) * $channel}]
set core_width [snap_nearest [expr {max($die_width_goal - 2 * $core_margin, $row_width)}] $tile_x_grid]
set core_height [expr {$core_area / $core_width}]

# tile row flush with the top of the core, its pins on the tracks of the bus layers
set tile_y [snap_nearest [expr {$core_margin + $core_height - $tile_height}] $tile_y_grid]
set core_height [snap_up [expr {$tile_y + $tile_height - $core_margin}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
report_value logic_area_um2 [format %.1f $logic]
report_value macro_area_um2 [format %.1f $macros]
report_value core_um [format "%.3f x %.3f" $core_width $core_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# tiles west to east
set row_x [snap_down [expr {$core_margin + ($core_width - $row_width) / 2}] $tile_x_grid]
set tile_x {}
for {set index 0} {$index < $tile_count} {incr index} {
  set x [expr {$row_x + $index * $tile_pitch}]
  dict set tile_x $index $x
  place_macro -macro_name [[dict get $tiles $index] getName] -location [list $x $tile_y] \
    -orientation R0 -exact
}
report_value tile_row_um [format "x %.3f, y %.3f, channel %.3f" $row_x $tile_y $channel]

# SRAM row along the south edge, pins facing the middle unless named otherwise
set middle [expr {$die_width / 2}]
# The SRAM pins lie on M4 along one edge, half a track off the core's M4 grid, so each
# SRAM is lifted by the part of a pitch that puts its pins on the tracks; the router
# finds no access to them otherwise.
proc pin_track_lift {master base_y} {
  lassign [track_grid $::sram_pin_layer y] origin pitch
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [$mterm getBBox]
      set centre [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set offset [expr {fmod($base_y + $centre - $origin, $pitch)}]
      return [expr {$offset < 1e-6 || $pitch - $offset < 1e-6 ? 0.0 : $pitch - $offset}]
    }
  }
  return 0.0
}

set sram_y $core_margin
proc place_sram {inst centre} {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set x [snap_down [expr {$centre - $width / 2}] $::tile_x_grid]
  set y [expr {$::sram_y + [pin_track_lift $master $::sram_y]}]
  set orient [expr {$centre < $::middle ? "MY" : "R0"}]
  foreach outward $::sram_pins_outward {
    if {[string match "*$outward.*" [$inst getName]]} {
      set orient [expr {$orient eq "MY" ? "R0" : "MY"}]
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}
dict for {index inst} $banks {
  set centre [expr {[dict get $tile_x $index] + $tile_width / 2}]
  if {$index in $bank_shift_banks} {
    set centre [expr {$centre + ($centre < $middle ? -$bank_shift : $bank_shift)}]
  }
  place_sram $inst $centre
}
dict for {index inst} $psums {
  if {$index in [concat $psum_end_west $psum_end_east]} {
    continue
  }
  set west [expr {[dict get $tile_x [expr {2 * $index}]] + $tile_width / 2}]
  set east [expr {[dict get $tile_x [expr {2 * $index + 1}]] + $tile_width / 2}]
  place_sram $inst [expr {($west + $east) / 2}]
}

# partial-sum SRAMs at the die's ends, beside the tile row, their pins facing it; the
# nearest to the row first
set end_x [expr {$row_x - $sram_halo}]
foreach index $psum_end_west {
  set inst [dict get $psums $index]
  set width [microns [[$inst getMaster] getWidth]]
  place_sram $inst [expr {$end_x - $width / 2}]
  set end_x [expr {$end_x - $width - 2 * $sram_halo - 0.5}]
}
set end_x [expr {$row_x + $row_width + $sram_halo}]
foreach index $psum_end_east {
  set inst [dict get $psums $index]
  set width [microns [[$inst getMaster] getWidth]]
  place_sram $inst [expr {$end_x + $width / 2 + 0.5}]
  set end_x [expr {$end_x + $width + 2 * $sram_halo + 0.5}]
}

# the A-queue pair between the two middle banks
set west [expr {[dict get $tile_x [expr {$tile_count / 2 - 1}]] + $tile_width / 2}]
set east [expr {[dict get $tile_x [expr {$tile_count / 2}]] + $tile_width / 2}]
set queue_width [microns [[[dict get $queues 0] getMaster] getWidth]]
dict for {index inst} $queues {
  set offset [expr {($index - 0.5) * ($queue_width + 2 * $sram_halo)}]
  place_sram $inst [expr {($west + $east) / 2 + $offset}]
}

# keep-outs around every macro
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# bus pins at the offsets of the first tile's pins
set tile0 [dict get $tiles 0]
lassign [$tile0 getLocation] tile0_x tile0_y
set pin_length 0.4
foreach port [get_ports rbus_in*] {
  set name [get_full_name $port]
  set bit [bus_bit $name]
  set mterm [[$tile0 getMaster] findMTerm $name]
  set box [$mterm getBBox]
  set y [expr {[microns $tile0_y] + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  set layer [lindex $bus_layers [expr {$bit % 2}]]
  set size [list $pin_length [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]]
  place_pin -pin_name rbus_in\[$bit\] -layer $layer -location [list 0 $y] \
    -pin_size $size -force_to_die_boundary
  place_pin -pin_name rbus_out\[$bit\] -layer $layer -location [list $die_width $y] \
    -pin_size $size -force_to_die_boundary
}

# other ports on the south edge, clear of the SRAMs
place_south_ports

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source $flow_root/flow/lib/column_count.tcl
