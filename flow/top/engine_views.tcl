source flow/engine/settings.tcl
source flow/top/libraries.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
read_corner_libraries $corner
set_thread_count $::env(UNIT_THREADS)
read_db $view_dir/3_place_tree.odb

# the driving cell of the inputs would be counted into every arc of the view
set port_driving_cell ""
set SIGNOFF_MODE func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/fme_engine.lef
}
write_timing_model -library_name fme_engine_$corner -cell_name fme_engine $view_dir/fme_engine_$corner.lib
puts "view: fme_engine_$corner.lib"
