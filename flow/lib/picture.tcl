source [file dirname [info script]]/common.tcl
source $flow_root/flow/$flow_block/setup.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_def $flow_out/[flow_env FLOW_PICTURE_STAGE place].def

# cells and pins without the grid
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image {*}$options -width [flow_env FLOW_PICTURE_WIDTH $picture_width] $flow_out/layout.png
