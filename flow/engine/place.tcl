source flow/engine/settings.tcl
source flow/common/libraries.tcl
source flow/common/vt_mix.tcl
read_db $build_dir/2_scan.odb
set SIGNOFF_MODE func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]

# global placement
global_placement -timing_driven -density $place_density

# spare groups
source flow/common/spares.tcl
set spare_points [spare_grid $block $spare_pitch $spare_reach $spare_clearance $spare_pin_clearance]
create_spare_groups $block $spare_points [$block findNet clk] [$block findNet ring_clk] [$block findNet scan_en] \
  [register_centre $block ring_clk]

# scan flops by clock
set domain {}
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $domain $name]} {
      error "$name is clocked by both clocks"
    }
    dict set domain $name $clock
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]]} {
    set name [$inst getName]
    if {![dict exists $domain $name]} {
      error "scan flop $name has no clock"
    }
    lappend flops $inst
  }
}

# stitching units
# A synchronizer's first stage is followed by its own second stage in every chain, so that its output reaches
# nothing else and no chain ends on it.
set second_stages {}
foreach inst $flops {
  set name [$inst getName]
  if {[regsub $sync_first_stage $name {.stage2\1} second_name]} {
    if {[$block findInst $second_name] eq "NULL" || [dict get $domain $second_name] ne [dict get $domain $name]} {
      error "synchronizer stage $name has no second stage in its domain"
    }
    dict set second_stages $second_name $name
  }
}
set units {clk {} ring_clk {}}
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $second_stages $name]} {
    continue
  }
  set members [list $inst]
  if {[regsub $sync_first_stage $name {.stage2\1} second_name]} {
    lappend members [$block findInst $second_name]
  }
  lassign [$inst getLocation] x y
  dict lappend units [dict get $domain $name] [list $x $y $members]
}

# chain order
# Each chain takes a horizontal band of its clock's flops and runs west along the band's lower half and back
# east along its upper half, so that both ends lie near the scan pins on the east edge.
proc band_order {band} {
  set band [lsort -integer -index 1 $band]
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 0 [lrange $band $half end]]
  set order {}
  foreach unit [concat $lower $upper] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}
proc split_bands {units count} {
  set units [lsort -integer -index 1 $units]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set bands {}
  set band {}
  set filled 0
  foreach unit $units {
    lappend band $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled * $count >= $total * ([llength $bands] + 1) && [llength $bands] < $count - 1} {
      lappend bands $band
      set band {}
    }
  }
  lappend bands $band
  return $bands
}
set chains {}
foreach band [split_bands [dict get $units clk] $clk_chains] {
  lappend chains [band_order $band]
}
lappend chains [band_order [dict get $units ring_clk]]
if {[llength $chains] != $clk_chains + 1 || $ring_chain != $clk_chains} {
  error "[llength $chains] chains built, [expr {$clk_chains + 1}] wanted"
}

# stitching
# ASAP7's SDFH has only QN, so each flop stores the complement of its predecessor. A chain of odd length ends in
# an inverter and one of even length in a buffer, which makes every chain a true shift register end to end.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "chain position flop clock inverted"
set index 0
foreach chain $chains {
  if {[llength $chain] > $max_chain_length} {
    error "chain $index holds [llength $chain] flops, over $max_chain_length"
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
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
    puts $chain_file [format "%d %d %s %s %d" $index $position [$flop getName] [dict get $domain [$flop getName]] [expr {($position + 1) % 2}]]
    incr position
  }

  # the RTL ties scan_out low: drop that driver, and its tie cell once nothing else reads it
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set out_net [$scan_out getNet]
  foreach driver [$out_net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set old [$driver getInst]
    foreach input [$old getITerms] {
      if {[$input isInputSignal]} {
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
    }
    odb::dbInst_destroy $old
  }
  set odd [expr {[llength $chain] % 2}]
  set port_driver [odb::dbInst_create $block [expr {$odd ? $inverter_master : $buffer_master}] "scan_out_driver_$index"]
  [$port_driver findITerm A] connect $previous
  [$port_driver findITerm Y] connect $out_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  $port_driver setLocation [expr {[$pin_box xMin] - 2000}] [$pin_box yMin]
  $port_driver setPlacementStatus PLACED
  puts [format "chain %d: %d flops on %s, ends %s" $index [llength $chain] [dict get $domain [[lindex $chain 0] getName]] [expr {$odd ? "inverted" : "true"}]]
  incr index
}
close $chain_file
global_connect

# port buffers and scan enable tree
# Case analysis would leave scan_en and test_mode with all their loads unbuffered, so it is lifted while the
# ports get their buffers and the design is repaired. Every input then meets a buffer before any logic.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# legal placement
detailed_placement
check_placement -verbose

report_vt_mix $block $build_dir/reports/vt_place.rpt

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog -remove_cells [list $tap_master] $build_dir/3_place.v
