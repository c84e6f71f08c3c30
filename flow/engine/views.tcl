source flow/engine/settings.tcl
set lib_corners [list $::env(VIEW_CORNER)]
source flow/common/libraries.tcl
read_db $::env(VIEW_DB)

# constraints without the port driver
# The driving cell would be counted into every arc of the view, so it is left to the top's own constraints.
set SIGNOFF_MODE func
set port_driving_cell ""
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
set clock_tree_built $routed
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_LIB)
