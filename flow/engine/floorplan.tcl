source flow/engine/settings.tcl
source flow/common/libraries.tcl
source flow/common/vt_mix.tcl

read_verilog $build_dir/synth/synth.v
link_design $design
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap {value step} {
  expr {round($value / $step) * $step}
}
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}
proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

# netlist area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set netlist_area [expr {$cell_area + $macro_area}]

# macro sizes
set bank_master [[$block findInst [format $window_pattern y even]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set source_master [[$block findInst $source_pattern] getMaster]
set source_width [expr {[$source_master getWidth] / double($dbu)}]
set source_height [expr {[$source_master getHeight] / double($dbu)}]

# outline
set site [[[ord::get_db] findMaster $tap_master] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set site_height [expr {[$site getHeight] / double($dbu)}]
foreach {name value step} [list die_width $die_width $die_step_x core_width $core_width $site_width \
    core_height $core_height $site_height] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "$name $value um is off its $step um grid"
  }
}
if {abs(($die_height - $die_offset_y) / $die_step_y - round(($die_height - $die_offset_y) / $die_step_y)) > 1e-6} {
  error "die_height $die_height um is off its grid"
}
if {$core_width + 2 * $core_margin > $die_width + 1e-6 || $core_height + 2 * $core_margin > $die_height + 1e-6} {
  error "core $core_width x $core_height um does not fit the die $die_width x $die_height um"
}
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set banks_width [expr {2 * $bank_width + $channel_width}]
if {$core_height < [llength $window_banks] * $bank_height || $core_width < $banks_width + $source_width + 2 * $macro_halo} {
  error "core $core_width x $core_height um holds neither the bank columns nor the source SRAM"
}
set utilization [expr {$netlist_area / ($core_width * $core_height)}]
if {$utilization > $max_utilization} {
  error [format "netlist area %.1f um2 fills %.1f%% of the fixed core, above the %.0f%% maximum" \
    $netlist_area [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f" \
  $die_width $die_height $core_width $core_height [expr {$core_height / $core_width}]]
puts [format "netlist area: %.1f um2 (cells %.1f, macros %.1f), utilization %.1f%% of the fixed core, maximum %.0f%%" \
  $netlist_area $cell_area $macro_area [expr {100 * $utilization}] [expr {100 * $max_utilization}]]

# window banks
# Even banks sit flush with the west core edge, mirrored so that their pins face the channel; odd banks face
# them across the channel. The pairs stand bottom, middle and top of the core.
set even_x [snap_up $core_left $macro_step_x]
set odd_x [snap_up [expr {$even_x + $bank_width + $channel_width}] $macro_step_x]
set rows [llength $window_banks]
set gap [expr {($core_height - $rows * $bank_height) / ($rows - 1)}]
set row 0
foreach bank $window_banks {
  set y [expr {$core_bottom + $row * ($bank_height + $gap)}]
  set y [expr {$row == 0 ? [snap_up $y $macro_step_y] : [snap_down $y $macro_step_y]}]
  place_macro -macro_name [format $window_pattern $bank even] -location [list $even_x $y] -orientation MY -exact
  place_macro -macro_name [format $window_pattern $bank odd] -location [list $odd_x $y] -orientation R0 -exact
  incr row
}

# pins
# Pins run in interface order along the east edge with clk on the middle M4 track. Each side of clk has its own
# pitch, a whole number of tracks, so that its group fills half the edge.
set middle [expr {$die_height / 2}]
proc port_names {groups} {
  set names {}
  foreach group $groups {
    set ports [lsort -unique -dictionary [lmap port [get_ports -quiet "$group $group\[*\]"] {get_full_name $port}]]
    if {![llength $ports]} {
      error "no port matches $group"
    }
    lappend names {*}$ports
  }
  return $names
}
set below [port_names $pins_below_clk]
set above [port_names $pins_above_clk]
set half [expr {$middle - $pin_edge_margin}]
set pitch_below [snap_down [expr {$half / [llength $below]}] $pin_track]
set pitch_above [snap_down [expr {$half / [llength $above]}] $pin_track]
set pin_y [dict create clk $middle]
set index 0
foreach name [lreverse $below] {
  incr index
  dict set pin_y $name [expr {$middle - $index * $pitch_below}]
}
set index 0
foreach name $above {
  incr index
  dict set pin_y $name [expr {$middle + $index * $pitch_above}]
}
dict for {name y} $pin_y {
  place_pin -pin_name $name -layer $pin_layer -location [list $die_width $y] -force_to_die_boundary
}
if {[dict size $pin_y] != [llength [$block getBTerms]]} {
  error "[dict size $pin_y] pins placed of [llength [$block getBTerms]] ports"
}
puts [format "pins: %d on the east edge, pitch %.3f um below clk and %.3f um above" [dict size $pin_y] $pitch_below $pitch_above]

# source SRAM
# It stands in the logic band against the odd column, mirrored so that its pins face east into the band, at the
# height of the job pins that write it.
set job_y [dict values [dict filter $pin_y key job_*]]
set source_y [expr {([tcl::mathfunc::min {*}$job_y] + [tcl::mathfunc::max {*}$job_y] - $source_height) / 2}]
set source_x [snap_up [expr {$odd_x + $bank_width + $macro_halo}] $macro_step_x]
place_macro -macro_name $source_pattern -location [list $source_x [snap $source_y $macro_step_y]] -orientation MY -exact

# rows, taps and keep-outs
# Rows are cut a halo away from every macro, which keeps cells off the SRAM edges.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the SRAM supply pins are M4 bars, reached from the M5 straps that cross them
# The source SRAM is 8.36 um wide, so the core pitch lays only two pairs of straps over it, and its supply
# dropped 1.1% in eng-08 against the engine's 1.0%. It gets straps of its own at a finer pitch, kept inside its
# outline so that the rails beside it keep the core straps.
lassign $source_m5_strap width spacing pitch offset
define_pdn_grid -name source -voltage_domains CORE -macro -cells [$source_master getName] -halo {0 0 0 0}
add_pdn_stripe -grid source -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid source -layers {M4 M5}
add_pdn_connect -grid source -layers {M5 M6}
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# routing layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

report_vt_mix $block $build_dir/reports/vt_floorplan.rpt

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
