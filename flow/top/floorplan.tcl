source flow/top/settings.tcl
source flow/top/libraries.tcl
read_lef $engine_lef
read_corner_libraries SS
read_liberty $engine_lib
set_thread_count $threads

read_verilog $build_dir/synth/synth.v
link_design $design
set SIGNOFF_MODE func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $flow_dont_use

# outline
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set engine_master [[ord::get_db] findMaster fme_engine]
set engine_width [ord::dbu_to_microns [$engine_master getWidth]]
set engine_height [ord::dbu_to_microns [$engine_master getHeight]]
foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    set site_width [ord::dbu_to_microns [$site_object getWidth]]
    set row_height [ord::dbu_to_microns [$site_object getHeight]]
  }
}
set clock_pin [lindex [[$engine_master findMTerm clk] getMPins] 0]
set clock_shape [lindex [$clock_pin getGeometry] 0]
set pin_layer [$clock_shape getTechLayer]
set clock_offset [expr {([$clock_shape yMin] + [$clock_shape yMax]) / 2}]

# the core holds both engines, the channel and one track pitch that the engines may lose to their pin tracks
foreach {name value expected} [list width $engine_width [lindex $engine_outline 0] height $engine_height [lindex $engine_outline 1]] {
  if {abs($value - $expected) > 0.0005} {
    error [format "engine %s %.3f um differs from the frozen %.3f um" $name $value $expected]
  }
}
set core_left [expr {ceil($edge_margin_x / $site_width) * $site_width}]
set core_bottom [expr {ceil($edge_margin_y / $row_height) * $row_height}]
set core_right [expr {$die_width - $core_left}]
set core_top [expr {$die_height - $core_bottom}]
set needed_rows [expr {int(ceil((2 * $engine_height + $channel_max + [ord::dbu_to_microns [$pin_layer getPitch]]) / $row_height))}]
set needed_sites [expr {int(ceil((2 * $engine_width + $spine_width) / $site_width))}]
if {$core_right - $core_left < $needed_sites * $site_width - 1e-6 || $core_top - $core_bottom < $needed_rows * $row_height - 1e-6} {
  error [format "the fixed die %.3f x %.3f um holds no four engines, the spine and the channel" $die_width $die_height]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
align_tracks
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
puts [format "outline: die %.3f x %.3f um, engine %.3f x %.3f um" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $engine_width $engine_height]

# engines
# Each engine stands where its clk pin meets a track of the pin layer, upright or mirrored, and the upper pair as
# close below the channel limit as that allows.
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step
set core [$block getCoreArea]
set height [$engine_master getHeight]
set low_y [expr {[$core yMin] + ($track_origin - [$core yMin] - $clock_offset) % $track_step}]
set limit [expr {$low_y + $height + int(round($channel_max * $dbu))}]
set high_y [expr {$limit - ($limit + $height - $clock_offset - $track_origin) % $track_step}]
if {$high_y + $height > [$core yMax]} {
  error "the upper engines end above the core"
}
set spine_left [expr {$core_left + $engine_width}]
set spine_right [expr {$core_right - $engine_width}]
foreach {name place} $engines {
  set x [expr {[dict get $place column] eq "left" ? $core_left : $spine_right}]
  set y [ord::dbu_to_microns [expr {[dict get $place row] eq "bottom" ? $low_y : $high_y}]]
  place_macro -macro_name $name -location [list $x $y] -orientation [dict get $place orient] -exact
}
foreach {name place} $engines {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s: %s at %.3f %.3f to %.3f %.3f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set low_pair [[$block findInst u_engine0] getBBox]
set high_pair [[$block findInst u_engine1] getBBox]
puts [format "spine: %.3f um wide, channel %.3f um" [expr {$spine_right - $spine_left}] \
  [ord::dbu_to_microns [expr {[$high_pair yMin] - [$low_pair yMax]}]]]
if {[$high_pair yMin] - [$low_pair yMax] > [ord::microns_to_dbu $channel_max]} {
  error "the channel between the engines of a pair is wider than $channel_max um"
}

# spine rows and taps
# the vertical halo covers the whole channel, so that rows survive only in the spine
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo -halo_width_y [expr {$channel_max / 2 + $row_halo}]

# pins
# Every signal pin stands where the abstract of release 1.1 has it, so that the chip takes this layout as a
# drop-in replacement. The pin placer chose those places once, from a netlist that has since changed.
set_routing_layers -signal $signal_layers -clock $clock_layers
set shapes {}
set abstract [open $pin_abstract]
set name ""
while {[gets $abstract line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {set name [lindex $words 1]; set layer ""}
    LAYER {set layer [lindex $words 1]}
    RECT {
      if {$name ne "" && $layer ne ""} {
        dict lappend shapes $name [list $layer {*}[lrange $words 1 4]]
      }
    }
    END {
      if {[lindex $words 1] eq $name} {
        set name ""
      }
    }
  }
}
close $abstract
set tech [ord::get_db_tech]
set placed 0
foreach term [$block getBTerms] {
  set port [$term getName]
  if {![dict exists $shapes $port] || [llength [dict get $shapes $port]] != 1} {
    error "the abstract $pin_abstract gives port $port no single pin shape"
  }
  lassign [lindex [dict get $shapes $port] 0] layer x0 y0 x1 y1
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
  $pin setPlacementStatus FIRM
  incr placed
}
puts "pins: $placed placed as in $pin_abstract"

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -followpins
foreach {layer strap} $spine_straps {
  add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
foreach {layer strap} $mesh_straps {
  add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# the chip's bump grid is centred on the die
# VDD and VSS bumps sit half a pitch apart in both directions, each rail one pitch apart. Centred, the columns of
# both rails come out equal in number and the rows differ by one at most, and the outer bumps stand as near the
# engines' outer edges as their pads allow.
proc centred_first {length pitch pad} {
  set step [expr {$pitch / 2.0}]
  set span [expr {floor(($length - $pad) / $step) * $step}]
  return [expr {($length - $span) / 2.0}]
}
set bump_first_x [centred_first [ord::dbu_to_microns [$die dx]] $bump_pitch $bump_pad]
set bump_first_y [centred_first [ord::dbu_to_microns [$die dy]] $bump_pitch $bump_pad]

# M9 straps run under the bump columns of the chip, VDD and VSS half a bump pitch apart
add_pdn_stripe -grid top -layer M9 -width $bump_strap_width -pitch $bump_pitch \
  -offset [expr {$die_left + $bump_first_x - $core_left}] -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch [dict get $via_cut_pitch M6]
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch [dict get $via_cut_pitch M8]

# the engines offer their supply on M6 straps, which the M7 mesh straps cross
define_pdn_grid -name engines -voltage_domains CORE -macro -cells fme_engine
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch [dict get $via_cut_pitch M6]
pdngen

# bumps
# VDD and VSS bumps alternate on a checkerboard, so that each rail has its bumps one pitch apart. Each bump feeds
# its strap at points along the length that its pad covers.
set bump_file [open $build_dir/reports/bumps.txt w]
foreach net {VDD VSS} first [list $bump_first_y [expr {$bump_first_y + $bump_pitch / 2}]] {
  set count 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set x [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      set top [ord::dbu_to_microns [$wire yMax]]
      for {set y [expr {$die_bottom + $first}]} {$y + $bump_pad / 2 <= $top} {set y [expr {$y + $bump_pitch}]} {
        foreach offset $bump_points {
          puts $bump_file [format "%s M9 %.3f %.3f" $net $x [expr {$y + $offset}]]
        }
        incr count
      }
    }
  }
  puts "bumps: $count on $net"
}
close $bump_file

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
