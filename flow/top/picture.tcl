source flow/top/settings.tcl
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $engine_lef
read_def $::env(PICTURE_DEF)

# supply wires hidden, so that cells and pins show
if {![info exists ::env(PICTURE_SPARES)] || $::env(PICTURE_SPARES) ne "1"} {
  save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
  exit
}

# spare groups over the spine, with the wires hidden
proc draw {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name spare_* -highlight 0
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show draw false
