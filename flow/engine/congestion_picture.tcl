# The global route's overflow over the SRAM row, drawn by OpenROAD from a stage's DEF with
# the congestion report read as markers. OpenROAD draws markers only with its window
# open, so it runs as openroad -gui with QT_QPA_PLATFORM=offscreen.
source [file dirname [info script]]/../lib/common.tcl
source $flow_root/flow/$flow_block/setup.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_def $flow_out/global_route.def

set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "global route overflow" $flow_out/congestion.rpt]
puts "picture: [$category getMarkerCount] gcell edges over their tracks"
gui::select_marker_category $category

# the SRAM row and the band up to the tile row, without wires
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend options -display_option [list $control false]
}
set die [[ord::get_db_block] getDieArea]
save_image {*}$options -area [list 0 0 [microns [$die xMax]] 90] -width 1600 [flow_env FLOW_PICTURE_FILE $flow_out/congestion.png]
