source flow/top/settings.tcl
source flow/top/libraries.tcl
read_lef $engine_lef
read_corner_libraries SS
read_liberty $engine_lib
set_thread_count $threads

read_db $build_dir/1_scan.odb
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

# spare groups
source flow/common/spares.tcl
set spare_points [spare_grid $block $spare_pitch $spare_reach $spare_clearance $spare_pin_clearance]
create_spare_groups $block $spare_points [$block findNet clk] [$block findNet ring_clk] [$block findNet scan_en] \
  [register_centre $block ring_clk]

# scan flops by clock
set db [ord::get_db]
set domain {}
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[dict exists $domain $name]} {
      error "$name is clocked by both clocks"
    }
    dict set domain $name $clock
  }
}

# stitching units
# a synchronizer's first stage is followed by its own second stage, so that no chain ends on it
set units {clk {} ring_clk {}}
set second_stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {SDFH*} [[$inst getMaster] getName]] && [regsub $sync_first_stage $name {.stage2\1} second_name]} {
    dict set second_stages $second_name $name
  }
}
foreach inst [$block getInsts] {
  if {![string match {SDFH*} [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![dict exists $domain $name]} {
    error "scan flop $name has no clock"
  }
  if {[dict exists $second_stages $name]} continue
  set members [list $inst]
  if {[regsub $sync_first_stage $name {.stage2\1} second_name]} {
    set second [$block findInst $second_name]
    if {$second eq "NULL" || [dict get $domain $second_name] ne [dict get $domain $name]} {
      error "synchronizer stage $name has no second stage in its domain"
    }
    lappend members $second
  }
  lassign [$inst getLocation] x y
  dict lappend units [dict get $domain $name] [list $x $y $members]
}

# chain order
# The clk flops are cut into horizontal bands of equal count, one chain each from the bottom up. A chain runs up
# the west half of its band and back down the east half, so that both of its ends lie low in the band.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
proc band_order {band middle} {
  set west {}
  set east {}
  foreach unit $band {
    if {[lindex $unit 0] < $middle} {
      lappend west $unit
    } else {
      lappend east $unit
    }
  }
  set order {}
  foreach unit [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}
set clk_units [lsort -integer -index 1 [dict get $units clk]]
set total 0
foreach unit $clk_units {
  incr total [llength [lindex $unit 2]]
}
set chains {}
set band {}
set filled 0
foreach unit $clk_units {
  lappend band $unit
  incr filled [llength [lindex $unit 2]]
  if {$filled * [llength $clk_chains] >= $total * ([llength $chains] + 1) && [llength $chains] < [llength $clk_chains] - 1} {
    lappend chains [band_order $band $middle]
    set band {}
  }
}
lappend chains [band_order $band $middle]
lappend chains [band_order [dict get $units ring_clk] $middle]

# stitching
# SDFH has only QN, so each flop stores the complement of the one before it. A chain of odd length ends in an
# inverter and one of even length in a buffer, which makes every chain a true shift register from end to end.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]
set chain_file [open $build_dir/reports/scan_chains.txt w]
puts $chain_file "chain position flop clock"
foreach index [concat $clk_chains $ring_chain] chain $chains {
  if {[llength $chain] > $max_chain_length} {
    error "chain $index holds [llength $chain] flops, over $max_chain_length"
  }
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set position 0
  foreach flop $chain {
    set scan_pin [$flop findITerm SI]
    if {[$scan_pin getNet] ne "NULL"} {
      error "[$flop getName] is stitched twice"
    }
    $scan_pin connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
    puts $chain_file [format "%d %d %s %s" $index $position [$flop getName] [dict get $domain [$flop getName]]]
    incr position
  }

  # the RTL ties the spine's scan outputs low: that driver and its tie cell go
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set out_net [$scan_out getNet]
  foreach driver [$out_net getITerms] {
    if {![$driver isOutputSignal]} continue
    set old [$driver getInst]
    foreach input [$old getITerms] {
      if {![$input isInputSignal]} continue
      set tie_net [$input getNet]
      $input disconnect
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match {TIE*} [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $tie_net
        }
      }
    }
    odb::dbInst_destroy $old
  }
  set odd [expr {[llength $chain] % 2}]
  set port_driver [odb::dbInst_create $block [expr {$odd ? $inverter_master : $buffer_master}] "scan_out_driver_$index"]
  [$port_driver findITerm A] connect $previous
  [$port_driver findITerm Y] connect $out_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  $port_driver setLocation [$pin_box xMin] [$core yMin]
  $port_driver setPlacementStatus PLACED
  puts [format "chain %d: %d flops on %s, ends %s" $index [llength $chain] [dict get $domain [[lindex $chain 0] getName]] \
    [expr {$odd ? "inverted" : "true"}]]
}
close $chain_file
global_connect

# scan enable tree
# case analysis would leave scan_en and test_mode without buffers, so it is lifted while the design is repaired
unset_case_analysis [get_ports {scan_en test_mode}]

# repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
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
