source flow/engine/settings.tcl
set lib_corners {SS FF}
source flow/common/libraries.tcl
source flow/common/vt_mix.tcl
read_db $build_dir/3_place.odb
set SIGNOFF_MODE func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set tool_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : {}}]

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers. Their
# clock pins leave the net for the build and join the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $sram_clock_pins {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} {
      dict lappend sram_pins [$inst getName] [list $pin [[$pin getNet] getName]]
      $pin disconnect
    }
  }
}
puts "sram clock pins: [llength [concat {*}[dict values $sram_pins]]] taken off the tree"

source flow/common/gate_regroup.tcl
regroup_clock_gates $block
detailed_placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tool_options
report_cts -out_file $build_dir/reports/cts.rpt

# register leaves
# Each root net is walked through the tree's buffers. Nets behind a clock gate are never taken, so an SRAM keeps
# an ungated clock.
proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach pin [$net getITerms] {
      if {[$pin getIoType] ne "INPUT"} {
        continue
      }
      set master [[$pin getInst] getMaster]
      if {[string match {BUF*} [$master getName]]} {
        lappend queue [[[$pin getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && ![string match {ICG*} [$master getName]] && ![$master isBlock]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# SRAM clock pins on the register tree
# Each SRAM clock pin gets a buffer of its own, level with the pin. Its input joins the tree one or two levels
# above a leaf buffer near the pin, and the net and buffer size are chosen whose arrival at the pin comes
# closest to the registers' mean. The SRAMs then switch with the registers although no leaf lies at their pins.
# The buffer stands on the nearest power strap outside the macros' halos. Right at the pin it sits at the end
# of a rail stub that meets the grid only at the next strap, and two such buffers of one SRAM drew 1.03% of
# static drop there.
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} {
      return [$pin getInst]
    }
  }
  return ""
}
proc pin_arrival {pin} {
  get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] arrival_max_rise
}
proc strap_near {x y} {
  global block sram_clock_strap_layer macro_halo dbu
  set halo [expr {int(round($macro_halo * $dbu))}]
  set macro_spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
        lappend macro_spans [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
      }
    }
  }
  set best ""
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $sram_clock_strap_layer} continue
        if {$y < [$wire yMin] || $y > [$wire yMax]} continue
        set strap_x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set blocked 0
        foreach span $macro_spans {
          if {$strap_x >= [lindex $span 0] && $strap_x <= [lindex $span 1]} {
            set blocked 1
            break
          }
        }
        if {!$blocked && ($best eq "" || abs($strap_x - $x) < abs($best - $x))} {
          set best $strap_x
        }
      }
    }
  }
  if {$best eq ""} {
    error "no $sram_clock_strap_layer strap crosses y [expr {$y / double($dbu)}] outside the macros"
  }
  return $best
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffers {}
dict for {macro pins} $sram_pins {
  foreach entry $pins {
    lassign $entry pin root_name
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set ranked {}
    foreach leaf [clock_leaves [$block findNet $root_name]] {
      lassign [[net_driver $leaf] getLocation] x y
      lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
    }
    if {![llength $ranked]} {
      error "no register leaf for $macro"
    }
    set ranked [lsort -real -index 0 $ranked]
    set best_distance [lindex $ranked 0 0]
    set levels {}
    foreach candidate [lrange $ranked 0 [expr {$sram_clock_leaves - 1}]] {
      set driver [net_driver [lindex $candidate 1]]
      for {set level 0} {$level < 2 && $driver ne ""} {incr level} {
        set net [[$driver findITerm A] getNet]
        if {$net ni $levels} {
          lappend levels $net
        }
        set driver [net_driver $net]
      }
    }
    set name [string map {. _} $macro]_[[$pin getMTerm] getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $levels 0]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set strap_x [strap_near $pin_x $pin_y]
    $buffer setLocation [expr {$strap_x - [[$buffer getMaster] getWidth] / 2}] $pin_y
    $buffer setPlacementStatus PLACED
    lappend buffers [list $buffer $pin $levels $best_distance]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# level and size by arrival
set register_times [lmap pin [all_registers -clock_pins] {
  expr {[get_property [get_cells -of_objects $pin] is_macro] ? [continue] : [get_property $pin arrival_max_rise]}
}]
set target [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
puts [format "sram clock: register mean %.1f ps" $target]
foreach entry $buffers {
  lassign $entry buffer pin levels distance
  set input [$buffer findITerm A]
  set choice ""
  foreach level $levels {
    $input disconnect
    $input connect $level
    estimate_parasitics -placement
    set gap [expr {abs([pin_arrival $pin] - $target)}]
    if {$choice eq "" || $gap < [lindex $choice 1]} {
      set choice [list $level $gap]
    }
  }
  $input disconnect
  $input connect [lindex $choice 0]
  set sizes {}
  foreach master [concat $clock_buffers $sram_clock_buffer] {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    lappend sizes [list [expr {abs([pin_arrival $pin] - $target)}] $master]
  }
  set master [lindex [lsort -real -index 0 $sizes] 0 1]
  $buffer swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
  puts [format "sram clock: %s/%s from %s by %s, %.1f ps, nearest leaf buffer %.1f um away" [[$pin getInst] getName] \
    [[$pin getMTerm] getName] [[lindex $choice 0] getName] $master [pin_arrival $pin] [expr {$distance / double($dbu)}]]
}

source flow/engine/restitch.tcl
restitch_by_leaf $block $build_dir/scan_chains.txt $build_dir/scan_chains_final.txt $sync_first_stage

# port budgets from the built tree
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1 > $build_dir/reports/cts_latency.rpt
report_clock_skew -digits 1 >> $build_dir/reports/cts_latency.rpt

# repair at both corners
# Hold repair pads only the ends that miss the margin. By default it also spends free room on ends that already
# meet it, and most of eng-15's functional and scan hold buffers met hold without their delay once routed.
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "clock tree: wns %.1f ps, tns %.1f ps, hold %.1f ps" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

report_vt_mix $block $build_dir/reports/vt_cts.rpt
write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
