source flow/top/settings.tcl
source flow/common/libraries.tcl
read_lef $engine_lef
read_liberty $engine_lib
set_thread_count $threads

read_db $build_dir/1_floorplan.odb
set SIGNOFF_MODE func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# engine-facing registers
# Each register that drives an engine input, or takes an engine output through at most one gate, is found in the
# netlist as synthesized, before placement buffers the nets, and is drawn after global placement to the spine row
# next to that pin.
proc registers_near {net direction depth} {
  set found {}
  foreach term [$net getITerms] {
    if {$direction eq "back" ? ![$term isOutputSignal] : ![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
      continue
    }
    if {$depth == 0} continue
    foreach next [$inst getITerms] {
      if {[$next getNet] eq "NULL" || [$next getSigType] ne "SIGNAL"} continue
      if {$direction eq "back" ? [$next isInputSignal] : [$next isOutputSignal]} {
        lappend found {*}[registers_near [$next getNet] $direction [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

set pins_of {}
foreach {name place} $engines {
  set engine [$block findInst $name]
  foreach iterm [$engine getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    set pin [list $name [dict get $place column] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set direction [expr {[$iterm isInputSignal] ? "back" : "forward"}]
    foreach register [registers_near [$iterm getNet] $direction 1] {
      dict lappend pins_of $register $pin
    }
  }
}

# global placement
global_placement -timing_driven -density $place_density

# a register shared by several engines belongs to the spine's own logic and stays where it was placed
set halo [ord::microns_to_dbu $row_halo]
set anchors {}
dict for {register pins} $pins_of {
  if {[llength [lsort -unique [lmap pin $pins { lindex $pin 0 }]]] > 1} continue
  set column [lindex $pins 0 1]
  set pin_x [expr {round([tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 2 }]] / [llength $pins])}]
  set pin_y [expr {round([tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 3 }]] / [llength $pins])}]
  set master [$register getMaster]
  set x [expr {$column eq "left" ? $pin_x + $halo : $pin_x - $halo - [$master getWidth]}]
  $register setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  lappend anchors [list $register $pin_x $pin_y]
}
puts "engine registers: [llength $anchors] drawn to their pins, [expr {[dict size $pins_of] - [llength $anchors]}] shared ones left in place"
detailed_placement

# the rest of the spine is placed again around the registers, which stay locked meanwhile
foreach anchor $anchors {
  [lindex $anchor 0] setPlacementStatus LOCKED
}
global_placement -incremental -timing_driven -density $place_density
foreach anchor $anchors {
  [lindex $anchor 0] setPlacementStatus PLACED
}

# repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# registers at the engine pins
set worst 0
set worst_name ""
foreach anchor $anchors {
  lassign $anchor register pin_x pin_y
  set box [$register getBBox]
  set distance [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
  if {$distance > $worst} {
    set worst $distance
    set worst_name [$register getName]
  }
}
puts [format "engine registers: farthest %s, %.2f um from its pin" $worst_name $worst]
if {$worst > $engine_register_reach} {
  error [format "%s lies %.2f um from its engine pin, over %.1f um" $worst_name $worst $engine_register_reach]
}

write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def
