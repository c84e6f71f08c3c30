source flow/engine/settings.tcl
source flow/common/lefs.tcl
set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}
proc microns {value} {
  expr {$value / double($::dbu)}
}

# outline and utilization
# The die and core are the outline fixed at RTL freeze. Scan flops, taps and repair buffers grow the cells after
# the floorplan, so the placed share may stand up to 6 points over the floorplan's maximum.
foreach {name value expected} [list "die width" [$die dx] $die_width "die height" [$die dy] $die_height \
    "core width" [$core dx] $core_width "core height" [$core dy] $core_height] {
  if {abs([microns $value] - $expected) > 0.0005} {
    fail [format "%s %.3f um, fixed at %.3f um" $name [microns $value] $expected]
  }
}
set aspect [expr {[$core dy] / double([$core dx])}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set share [expr {$used / ([$core dx] * double([$core dy]))}]
if {$share > $max_utilization + 0.06} {
  fail [format "utilization %.1f%%, over the %.0f%% maximum and its 6 points of growth" [expr {100 * $share}] [expr {100 * $max_utilization}]]
}
puts [format "outline %.3f x %.3f um, core aspect %.3f, utilization %.1f%%" [microns [$die dx]] [microns [$die dy]] $aspect [expr {100 * $share}]]

# threshold flavours
set flavours {L 0 SL 0 R 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    dict incr flavours $flavour
  }
}
set slvt [expr {double([dict get $flavours SL]) / ([dict get $flavours L] + [dict get $flavours SL] + [dict get $flavours R])}]
if {$slvt > $slvt_share_max} {
  fail [format "SLVT on %.1f%% of cells, over %.0f%%" [expr {100 * $slvt}] [expr {100 * $slvt_share_max}]]
}
puts [format "SLVT share %.1f%%" [expr {100 * $slvt}]]

# macros
proc macro {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no macro $name"
  }
  return $inst
}
set halo [expr {round($macro_halo * $dbu)}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
if {[llength $macros] != 2 * [llength $window_banks] + 1} {
  fail "[llength $macros] macros"
}
foreach bank $window_banks {
  set even [macro [format $window_pattern $bank even]]
  set odd [macro [format $window_pattern $bank odd]]
  if {[$even getOrient] ne "MY" || [$odd getOrient] ne "R0"} {
    fail "bank $bank: even [$even getOrient] and odd [$odd getOrient], not MY and R0"
  }
  set even_box [$even getBBox]
  set odd_box [$odd getBBox]
  if {[$even_box xMin] - [$core xMin] > round($macro_step_x * $dbu)} {
    fail "bank $bank: even bank is not at the west edge"
  }
  if {[$even_box yMin] != [$odd_box yMin]} {
    fail "bank $bank: odd bank does not face its even bank"
  }
  set channel [microns [expr {[$odd_box xMin] - [$even_box xMax]}]]
  if {$channel < $channel_width || $channel > $channel_width + $macro_step_x} {
    fail [format "bank %s: channel %.3f um, not %.1f" $bank $channel $channel_width]
  }
}
set source [macro $source_pattern]
if {[$source getOrient] ne "MY"} {
  fail "source SRAM is [$source getOrient], not MY"
}

# keep-outs
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
      fail "row [$row getName] enters the halo of [$macro getName]"
      break
    }
  }
}

# pins
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$term getBPins]
  if {![llength $pins]} {
    fail "port [$term getName] has no pin"
    continue
  }
  foreach pin $pins {
    set box [$pin getBBox]
    if {[$box xMax] != [$die xMax]} {
      fail "pin [$term getName] is not on the east edge"
    }
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < [[$tech findLayer $min_routing_layer] getRoutingLevel] || $level > [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
        fail "pin [$term getName] is on [[$shape getTechLayer] getName]"
      }
    }
  }
}
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
if {abs(([$clock_box yMin] + [$clock_box yMax]) - [$die dy]) > 1} {
  fail [format "clk at %.3f um, the middle is %.3f um" [microns [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0}]] [microns [expr {[$die dy] / 2.0}]]]
}

# routing layers
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [lsort -unique [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}]] {
      if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        fail "net [$net getName] routed on $layer"
      }
    }
  }
}
if {[$block getMaxRoutingLayer] > 0} {
  set low [[$tech findLayer $min_routing_layer] getRoutingLevel]
  if {[$block getMinRoutingLayer] != $low || [$block getMaxRoutingLayer] != $top_level} {
    fail "routing layers [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not $min_routing_layer to $max_routing_layer"
  }
}

# scan chains
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}
set clock_cache {}
proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[dict exists $::clock_cache [$net getName]]} {
      return [dict get $::clock_cache [$net getName]]
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match {ICG*} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return none
}
# the next scan input on a net, through repeaters
proc next_scan_pin {net} {
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "SI"} {
      return $pin
    }
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [is_repeater $inst] && ![string match {scan_out*} [[[$inst findITerm Y] getNet] getName]]} {
      set found [next_scan_pin [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}
set scan_flops [llength [lmap inst [$block getInsts] {expr {[string match {SDFH*} [[$inst getMaster] getName]] ? $inst : [continue]}}]]
set stitched 0
set chain_count [expr {$clk_chains + 1}]
for {set index 0} {$index < $chain_count} {incr index} {
  set wanted [expr {$index == $ring_chain ? "ring_clk" : "clk"}]
  set term [$block findBTerm "scan_in\[$index\]"]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    fail "chain $index has no scan input"
    continue
  }
  set net [$term getNet]
  set length 0
  set clocks {}
  set last NULL
  while {[set pin [next_scan_pin $net]] ne "NULL"} {
    set last [$pin getInst]
    dict set clocks [clock_of $last] 1
    incr length
    if {$length > $scan_flops} {
      fail "chain $index loops"
      break
    }
    set net [[$last findITerm QN] getNet]
  }
  incr stitched $length
  if {$length == 0 || $length > $max_chain_length} {
    fail "chain $index holds $length flops"
  }
  if {[dict keys $clocks] ne [list $wanted]} {
    fail "chain $index runs on [dict keys $clocks], not $wanted"
  }
  if {$last ne "NULL" && [regexp $sync_first_stage [$last getName]]} {
    fail "chain $index ends on the synchronizer stage [$last getName]"
  }
  puts "chain $index: $length flops on [dict keys $clocks]"
}
if {$stitched != $scan_flops} {
  fail "$stitched of $scan_flops scan flops are on chains"
}
if {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  fail "more scan ports than $chain_count chains"
}

if {[llength $failures]} {
  error "floorplan check: [llength $failures] failures"
}
puts "floorplan check: all targets met"
