source flow/engine/settings.tcl
source flow/common/lefs.tcl
read_def $::env(IMAGE_DEF)

# cells, macros and pins, with the supply grid and the taps left out
# save_image failed to write any file under -gui here, so the view is drawn from a batch session by gui::show.
proc draw {} {
  set die [[ord::get_db_block] getDieArea]
  set height [expr {[$die dy] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES) eq "1"}]
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  if {[info exists ::env(IMAGE_SPARES)] && $::env(IMAGE_SPARES) eq "1"} {
    select -type Inst -name spare_* -highlight 0
  }
  save_image -resolution [expr {$height / 600.0}] $::env(IMAGE_PNG)
}
gui::show draw false
