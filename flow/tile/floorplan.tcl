# outline from the cell area after the scan swap, the die keeping the aspect ratio
set logic [expr {[logic_area] + [port_buffer_area]}]
set core_area [expr {$logic / $utilization}]
set skew [expr {2 * $core_margin * ($aspect_ratio - 1)}]
set core_height [expr {(-$skew + sqrt($skew * $skew + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]
set core_height [snap_up $core_height $row_height]
set core_width  [snap_up [expr {$core_area / $core_height}] $site_width]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
report_value logic_area_um2 [format %.1f $logic]
report_value core_um [format "%.3f x %.3f" $core_width $core_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# bus pins: even bits on M4, odd bits on M6, in and out at the same y
set band_top [expr {$die_height - $bus_corner_gap}]
set m6_straps [strap_keepout $core_margin $die_height \
  [dict get $strap_m6 offset] [dict get $strap_m6 pitch] \
  [dict get $strap_m6 width] [dict get $strap_m6 spacing]]
set bus_tracks(M4) [free_tracks M4 $bus_corner_gap $band_top [dict get $bus_pin_step M4] {}]
set bus_tracks(M6) [free_tracks M6 $bus_corner_gap $band_top [dict get $bus_pin_step M6] $m6_straps]

set pin_length 0.4
set band_bottom $band_top
foreach port [get_ports rbus_in*] {
  set bit [bus_bit [get_full_name $port]]
  set layer [lindex $bus_layers [expr {$bit % 2}]]
  set y [lindex $bus_tracks($layer) [expr {$bit / 2}]]
  if {$y eq ""} {
    error "no $layer track left for rbus bit $bit"
  }
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  set size [list $pin_length [microns $width]]
  place_pin -pin_name rbus_in\[$bit\] -layer $layer -location [list 0 $y] \
    -pin_size $size -force_to_die_boundary
  place_pin -pin_name rbus_out\[$bit\] -layer $layer -location [list $die_width $y] \
    -pin_size $size -force_to_die_boundary
  set band_bottom [expr {min($band_bottom, $y)}]
}
report_value bus_band_um [format "%.2f to %.2f" $band_bottom $band_top]

# every other port on the south edge
place_south_ports

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
