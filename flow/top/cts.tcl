source flow/top/settings.tcl
source flow/top/libraries.tcl
read_lef $engine_lef
source flow/top/corners.tcl
set_thread_count $threads
set tool_options [expr {[info exists ::env(UNIT_CTS_OPTIONS)] ? $::env(UNIT_CTS_OPTIONS) : {}}]

read_db $build_dir/2_place.odb
set SIGNOFF_MODE func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# spine and ring trees
# The engines' clock pins leave the clk net while the tree builder builds the spine's tree from the clock port, so
# that it balances the branches behind the spine's clock gates against the rest. The engines then get a trunk of
# their own from the same port.
source flow/common/gate_regroup.tcl
regroup_clock_gates $block
detailed_placement
set clock_port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_place [list [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
  [expr {[ord::dbu_to_microns [$port_box yMax]] + 1.0}]]
set engine_pins {}
foreach {name place} $engines {
  set pin [[$block findInst $name] findITerm clk]
  dict set engine_pins $name [pin_centre $pin]
  $pin disconnect
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tool_options
set spine_roots {}
foreach pin [$clock_port_net getITerms] {
  lappend spine_roots "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}
if {![llength $spine_roots]} {
  error "the tree builder left no cell on the clk port"
}
foreach {name place} $engines {
  [[$block findInst $name] findITerm clk] connect $clock_port_net
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# own clk trunk and engine branches
# The trunk climbs the spine from its foot to the point between the four engine clock pins. There one buffer
# feeds a branch up and a branch down, each ending between two engine pins.
set centre_x [expr {([lindex [dict get $engine_pins u_engine0] 0] + [lindex [dict get $engine_pins u_engine2] 0]) / 2}]
set low_y [expr {([lindex [dict get $engine_pins u_engine0] 1] + [lindex [dict get $engine_pins u_engine2] 1]) / 2}]
set high_y [expr {([lindex [dict get $engine_pins u_engine1] 1] + [lindex [dict get $engine_pins u_engine3] 1]) / 2}]
set centre_y [expr {($low_y + $high_y) / 2}]
set spine_sinks {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match {u_engine*} [get_full_name $cell]] && ![string match ICG* [get_property $cell ref_name]]} {
    lappend spine_sinks $pin
  }
}
set branch_low [insert_buffer -buffer_cell $branch_buffer -load_pins {u_engine0/clk u_engine2/clk} \
  -location [list $centre_x $low_y] -buffer_name clk_branch_low -net_name clk_branch_low]
set branch_high [insert_buffer -buffer_cell $branch_buffer -load_pins {u_engine1/clk u_engine3/clk} \
  -location [list $centre_x $high_y] -buffer_name clk_branch_high -net_name clk_branch_high]
set loads [list [get_full_name $branch_low]/A [get_full_name $branch_high]/A]
set trunk [list [insert_buffer -buffer_cell $trunk_buffer -load_pins $loads -location [list $centre_x $centre_y] \
  -buffer_name clk_centre -net_name clk_centre]]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set steps [expr {int(ceil(($centre_y - $core_bottom) / $trunk_step))}]
for {set step 1} {$step <= $steps} {incr step} {
  set y [expr {max($core_bottom + 1.0, $centre_y - $step * ($centre_y - $core_bottom) / $steps)}]
  lappend trunk [insert_buffer -buffer_cell $trunk_buffer -load_pins [list [get_full_name [lindex $trunk end]]/A] \
    -location [list $centre_x $y] -buffer_name clk_trunk_$step -net_name clk_trunk_$step]
}
set hand_cells [concat $trunk [list $branch_low $branch_high]]
puts "clk trunk: [llength $trunk] buffers from the spine foot to ([format %.1f $centre_x], [format %.1f $centre_y])"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance
# The engines' sinks lie behind their clock pins by the latency that their views give. Buffers are added ahead of
# the spine's root, or ahead of both branches alike, until the mean arrival of the spine's sinks meets that of the
# engines' sinks at the slow corner.
proc view_latency {pin_name {view_pin clk}} {
  global engine_lib
  set slew [get_property [get_pins $pin_name] slew_max]
  set file [open $engine_lib]
  set lines [split [read $file] "\n"]
  close $file
  set at [lsearch -glob $lines "*pin(\"$view_pin\")*"]
  set at [lsearch -start $at -glob $lines {*timing_type : max_clock_tree_path;*}]
  set at [lsearch -start $at -glob $lines {*cell_rise(*}]
  if {$at < 0 || ![regexp {cell_rise\((\w+)\)} [lindex $lines $at] -> template]
    || ![regexp {values\("([^"]+)"\)} [lindex $lines [expr {$at + 1}]] -> values]} {
    error "$engine_lib has no max_clock_tree_path table on $view_pin"
  }
  set at [lsearch -glob $lines "*lu_table_template($template)*"]
  if {$at < 0 || ![regexp {index_1\("([^"]+)"\)} [lindex $lines [expr {$at + 2}]] -> index]} {
    error "$engine_lib has no template $template"
  }
  set index [split $index ,]
  set values [split $values ,]
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}
proc arrivals {} {
  global spine_sinks engines
  set sum 0.0
  foreach pin $spine_sinks {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set spine [expr {$sum / [llength $spine_sinks]}]
  set engine {}
  foreach {name place} $engines {
    lappend engine [expr {[get_property [get_pins $name/clk] arrival_max_rise] + [view_latency $name/clk]}]
  }
  return [list $spine $engine]
}
# Where the engines' sinks are later, the spine's tree first moves up the engines' trunk, one trunk buffer at a
# time from the foot, as long as that brings the gap nearer to zero. The trunk's delay is mostly wire and scales
# from SS to FF as the engines' own path does. Delay buffers at the port are cell delay, which shrinks more at FF:
# two of them balanced the spine at SS but left it 40 ps early at FF, and the fill and job paths into the engines
# took 900 more hold buffers (unit-20).
proc move_spine_roots {net} {
  global block spine_roots
  foreach name $spine_roots {
    lassign [split $name /] inst pin
    set iterm [[$block findInst $inst] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
}
set spine_net $clock_port_net
foreach tap [lreverse [lrange $trunk 1 end]] {
  lassign [arrivals] spine engine
  set gap [expr {[tcl::mathop::+ {*}$engine] / 4.0 - $spine}]
  if {$gap <= $balance_tolerance} break
  set tap_net [[$block findInst [get_full_name $tap]] findITerm Y]
  move_spine_roots [$tap_net getNet]
  detailed_placement
  estimate_parasitics -placement
  lassign [arrivals] spine engine
  set tap_gap [expr {[tcl::mathop::+ {*}$engine] / 4.0 - $spine}]
  puts [format "balance: spine on the output of %s, gap %.1f ps against %.1f ps" [get_full_name $tap] $tap_gap $gap]
  if {abs($tap_gap) >= abs($gap)} {
    move_spine_roots $spine_net
    detailed_placement
    estimate_parasitics -placement
    break
  }
  set spine_net [$tap_net getNet]
}

# A delay buffer moves the gap by a fixed step, so the loop also stops once one more would not bring the gap
# nearer to zero. Each new buffer is legalized before the gap is read again: measured where insert_buffer left
# it, at the port, one buffer read as a 91 ps step that came to about 20 ps once placed (run unit-19).
set added 0
set step 0.0
set last_gap ""
while {1} {
  lassign [arrivals] spine engine
  set engine_mean [expr {[tcl::mathop::+ {*}$engine] / 4.0}]
  set gap [expr {$engine_mean - $spine}]
  puts [format "balance: spine %.1f ps, engine sinks %s ps, gap %.1f ps" $spine [join [lmap value $engine { format %.1f $value }] " "] $gap]
  if {$last_gap ne ""} {
    set step [expr {abs($gap - $last_gap)}]
  }
  set last_gap $gap
  if {abs($gap) <= max($balance_tolerance, $step / 2.0) || $added >= 40} break
  if {$gap > 0} {
    set delay [insert_buffer -buffer_cell $delay_buffer -load_pins $spine_roots -location $port_place \
      -buffer_name clk_spine_delay -net_name clk_spine_delay]
    lappend hand_cells $delay
    set spine_roots [list [get_full_name $delay]/A]
  } else {
    foreach branch [list $branch_low $branch_high] y [list $low_y $high_y] {
      lappend hand_cells [insert_buffer -buffer_cell $delay_buffer -load_pins [list [get_full_name $branch]/A] \
        -location [list $centre_x $y] -buffer_name clk_branch_delay -net_name clk_branch_delay]
    }
  }
  incr added
  detailed_placement
  estimate_parasitics -placement
}
if {abs($gap) > max($balance_tolerance, $step / 2.0)} {
  error [format "the spine and the engines stay %.1f ps apart after %d delay buffers" $gap $added]
}
puts "balance: $added delay buffers"

# ring balance
# The tree builder takes the engines' ring_clk pins as plain sinks, so the engines' ring registers came out up to
# 20 ps ahead of the spine's. Delay buffers go ahead of the engines' pins, or ahead of the ring tree's root, in
# the same way as for clk.
set ring_sinks {}
foreach pin [all_registers -clock [get_clocks ring_clk] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match {u_engine*} [get_full_name $cell]] && ![string match ICG* [get_property $cell ref_name]]} {
    lappend ring_sinks $pin
  }
}
set ring_roots {}
foreach pin [[[$block findBTerm ring_clk] getNet] getITerms] {
  lappend ring_roots "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}
set ring_added 0
set step 0.0
set last_gap ""
while {1} {
  set sum 0.0
  foreach pin $ring_sinks {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set spine [expr {$sum / [llength $ring_sinks]}]
  set engine {}
  foreach {name place} $engines {
    lappend engine [expr {[get_property [get_pins $name/ring_clk] arrival_max_rise] + [view_latency $name/ring_clk ring_clk]}]
  }
  set gap [expr {[tcl::mathop::+ {*}$engine] / 4.0 - $spine}]
  puts [format "ring balance: spine %.1f ps, engine sinks %s ps, gap %.1f ps" $spine \
    [join [lmap value $engine { format %.1f $value }] " "] $gap]
  if {$last_gap ne ""} {
    set step [expr {abs($gap - $last_gap)}]
  }
  set last_gap $gap
  if {abs($gap) <= max($balance_tolerance, $step / 2.0) || $ring_added >= 20} break
  if {$gap > 0} {
    set ring_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
    set delay [insert_buffer -buffer_cell $delay_buffer -load_pins $ring_roots \
      -location [list [ord::dbu_to_microns [$ring_box xMin]] [expr {[ord::dbu_to_microns [$ring_box yMax]] + 1.0}]] \
      -buffer_name ring_spine_delay -net_name ring_spine_delay]
    lappend hand_cells $delay
    set ring_roots [list [get_full_name $delay]/A]
  } else {
    foreach {name place} $engines {
      lappend hand_cells [insert_buffer -buffer_cell $delay_buffer -load_pins [list $name/ring_clk] \
        -location [pin_centre [[$block findInst $name] findITerm ring_clk]] -buffer_name ring_engine_delay \
        -net_name ring_engine_delay]
    }
  }
  incr ring_added
  detailed_placement
  estimate_parasitics -placement
}
if {abs($gap) > max($balance_tolerance, $step / 2.0)} {
  error [format "ring_clk of the spine and the engines stays %.1f ps apart after %d delay steps" $gap $ring_added]
}
puts "ring balance: $ring_added delay steps"

foreach cell $hand_cells {
  set_dont_touch $cell
}
detailed_placement

# timing repair behind the tree
# the port budgets count from the mean arrival of the tree, so the constraints are read again now that it stands
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
# hold buffers may be delay cells, which are barred elsewhere
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -hold_missed_only
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# figures
set summary [open $build_dir/reports/cts_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $corner [worst_slack -max -corner $corner] \
    [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
lassign [arrivals] spine engine
set pins [lmap {name place} $engines { get_property [get_pins $name/clk] arrival_max_rise }]
puts $summary [format "engine_pins_ps %s" [join [lmap value $pins { format %.1f $value }] " "]]
puts $summary [format "balance spine_ps %.1f engine_sinks_ps %s" $spine [join [lmap value $engine { format %.1f $value }] " "]]
puts $summary "delay_buffers $added"
close $summary
report_clock_skew -include_internal_latency -digits 1 > $build_dir/reports/cts_skew.rpt
report_clock_latency -include_internal_latency -digits 1 >> $build_dir/reports/cts_skew.rpt

write_db $build_dir/3_cts_func.odb
