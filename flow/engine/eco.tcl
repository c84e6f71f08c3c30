source flow/engine/settings.tcl
set lib_corners {SS FF}
source flow/common/libraries.tcl
source flow/common/vt_mix.tcl
read_db $build_dir/5_2_route.odb
set SIGNOFF_MODE func
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

proc extracted_timing {label} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::build_dir/eco.spef
  read_spef $::build_dir/eco.spef
  set figures [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
  puts [format "%s: wns %.1f ps, tns %.1f ps, hold %.1f ps" $label {*}$figures]
  return $figures
}

# clock skew trim
# Routing spreads the tree's arrivals beyond what the builder balanced. A leaf buffer whose earliest sink lies
# more than the trim target ahead of the latest sink on clk is swapped from SLVT to the LVT cell of the same
# size, which has the same footprint and pins: it delays its sinks by a few ps and changes no wire. A leaf whose
# latest sink lies within the headroom of the latest sink keeps its cell. Arrivals are the slow corner's.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk] -edge_triggered] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict set sinks [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $sinks
}
proc sink_spread {sinks} {
  set times [dict values $sinks]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}
extracted_timing "before the skew trim"
set sinks [clock_sinks]
lassign [sink_spread $sinks] earliest latest
puts [format "clock trim: %d sinks from %.1f to %.1f ps, skew %.1f ps" [dict size $sinks] $earliest $latest \
  [expr {$latest - $earliest}]]
set leaves {}
dict for {name arrival} $sinks {
  set net [get_nets -of_objects [get_pins $name]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $arrival
  }
}
# A clock gate that drives its registers itself is a leaf too. The latest such leaves are first made faster
# (LVT to SLVT), and early ones slower (LVT to RVT), with the same footprint and pins. Where a late leaf is a
# buffer below a gate, the gate is made faster instead, since the buffers below gates are SLVT already.
set hastened 0
set late_gates {}
dict for {leaf times} $leaves {
  if {[tcl::mathfunc::max {*}$times] < $latest - $clock_trim_headroom / 2} continue
  set gate $leaf
  if {[string match BUF* [get_property [get_cells $leaf] ref_name]]} {
    set input [get_nets -of_objects [get_pins $leaf/A]]
    set gate [get_full_name [get_cells -of_objects [get_pins -of_objects $input -filter "direction == output"]]]
  }
  if {![regexp {^ICG\w+_ASAP7_75t_L$} [get_property [get_cells $gate] ref_name]]} continue
  dict set late_gates $gate [tcl::mathfunc::max {*}$times [expr {[dict exists $late_gates $gate] ? \
    [dict get $late_gates $gate] : 0.0}]]
}
dict for {gate time} $late_gates {
  regexp {^(ICG\w+)_ASAP7_75t_L$} [get_property [get_cells $gate] ref_name] -> size
  replace_cell $gate ${size}_ASAP7_75t_SL
  incr hastened
  puts [format "clock trim: %s to %s_ASAP7_75t_SL, sinks up to %.1f ps" $gate $size $time]
}
if {$hastened} {
  set sinks [clock_sinks]
  lassign [sink_spread $sinks] earliest latest
  set leaves {}
  dict for {name arrival} $sinks {
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $arrival
    }
  }
  puts [format "clock trim: %d gate leaves made faster, sinks from %.1f to %.1f ps" $hastened $earliest $latest]
}
set swapped 0
set slower {BUF_SL L ICG_L R}
dict for {leaf times} $leaves {
  set master [get_property [get_cells $leaf] ref_name]
  if {![regexp {^((BUF|ICG)\w+)_ASAP7_75t_(SL|L)$} $master -> size kind flavour]} continue
  if {![dict exists $slower ${kind}_$flavour]} continue
  if {[tcl::mathfunc::min {*}$times] >= $latest - $clock_trim_target} continue
  if {[tcl::mathfunc::max {*}$times] + $clock_trim_headroom > $latest} continue
  set new_flavour [dict get $slower ${kind}_$flavour]
  replace_cell $leaf ${size}_ASAP7_75t_$new_flavour
  incr swapped
  puts [format "clock trim: %s to %s_ASAP7_75t_%s, %d sinks from %.1f ps" $leaf $size $new_flavour [llength $times] \
    [tcl::mathfunc::min {*}$times]]
}
lassign [sink_spread [clock_sinks]] earliest latest
puts [format "clock trim: %d leaf buffers slowed, sinks from %.1f to %.1f ps, skew %.1f ps" $swapped $earliest \
  $latest [expr {$latest - $earliest}]]

# extracted timing of the route
lassign [extracted_timing routed] setup tns hold
if {$setup >= 0 && $hold >= $hold_margin} {
  puts "eco: nothing to repair"
} else {

  # cells and connections before the repair
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # repair on extracted parasitics
  global_route -start_incremental
  repair_timing -setup -hold -hold_margin $hold_margin -hold_missed_only
  detailed_placement

  # rewire every net that touches a new, moved or resized cell
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets rewired"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  extracted_timing repaired
}
file delete $build_dir/eco.spef

report_vt_mix $block $build_dir/reports/vt_eco.rpt
write_db $build_dir/5_3_eco.odb
