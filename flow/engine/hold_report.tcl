proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# level
# HOLD_LEVEL picks the engine (fme_engine) or the top (fme_unit). The top reads each engine as a block, from the
# views that the top was built with (HOLD_ENGINE_VIEWS).
set level [setting HOLD_LEVEL fme_engine]
set corner [setting HOLD_CORNER FF]
if {$level eq "fme_engine"} {
  source flow/engine/settings.tcl
  set block_kind SRAM
} elseif {$level eq "fme_unit"} {
  set ::env(UNIT_BUILD) [setting UNIT_BUILD build/fme_unit]
  set engine_views [setting HOLD_ENGINE_VIEWS $::env(UNIT_BUILD)/engine_views/routed]
  set ::env(UNIT_ENGINE_LEF) $engine_views/fme_engine.lef
  set ::env(UNIT_ENGINE_LIB) $engine_views/fme_engine_$corner.lib
  set ::env(UNIT_THREADS) [setting UNIT_THREADS 4]
  source flow/top/settings.tcl
  set block_kind engine
} else {
  error "hold report: HOLD_LEVEL $level is neither fme_engine nor fme_unit"
}
set layout [setting HOLD_DB $build_dir/6_final.odb]
set spef [setting HOLD_SPEF $build_dir/6_final.spef]
set report_file [setting HOLD_REPORT $build_dir/reports/hold_buffers.rpt]
set inputs [list $layout $spef]
if {$level eq "fme_unit"} {
  lappend inputs $engine_lef $engine_lib
}
foreach file $inputs {
  if {![file exists $file]} {
    error "hold report: no file $file"
  }
}

if {$level eq "fme_engine"} {
  set lib_corners [list $corner]
  source flow/common/libraries.tcl
} else {
  source flow/top/libraries.tcl
  read_lef $engine_lef
  read_corner_libraries $corner
  read_liberty $engine_lib
}
read_db $layout
set block [ord::get_db_block]

# hold buffers
# The repair names every buffer that it inserts for hold hold<N>, at each of its runs. At the top it may also size
# a port or repair buffer to one of the delay cells, which only the hold repair is allowed to use, so such a cell
# is a hold buffer too.
set delay_cells [expr {[info exists hold_cells] ? $hold_cells : {}}]
set buffers {}
set hold_names {}
set masters {}
set inserted 0
set sized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$} $name]} {
    incr inserted
  } elseif {$master in $delay_cells} {
    incr sized
  } else {
    continue
  }
  set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    error "hold report: $name ($master) is not a buffer"
  }
  if {[[lindex $inputs 0] getNet] eq "NULL" || [[lindex $outputs 0] getNet] eq "NULL"} {
    error "hold report: $name ($master) is not connected"
  }
  lappend buffers [list $inst [lindex $inputs 0] [lindex $outputs 0]]
  dict set hold_names $name 1
  dict incr masters $master
}
if {![llength $buffers]} {
  error "hold report: no hold buffers in $layout"
}

# timing at one corner and in one mode
set mode [setting HOLD_MODE func]
set SIGNOFF_MODE $mode
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef
interp recursionlimit {} 100000

# parasitics
# A driver without parasitics is allowed only where nothing loads it (unused SRAM outputs, open spare outputs). A SPEF of another
# layout leaves most drivers without.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
  || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "hold report: the parasitic annotation report cannot be read"
}
if {$partial} {
  error "hold report: $partial drivers are partly without parasitics in $spef"
}
set listed [lmap line [split $annotation "\n"] {expr {[string match { *} $line] ? [string trim $line] : [continue]}}]
if {[llength $listed] != $unannotated} {
  error "hold report: the annotation report lists [llength $listed] of $unannotated drivers"
}
foreach name $listed {
  set cut [string last / $name]
  if {$cut < 0} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "hold report: unannotated driver $name is not in the layout"
    }
    set net [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
  }
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? 1 : [continue]}}]]} {
    error "hold report: loaded driver $name has no parasitics in $spef"
  }
}

# block pins
# The clock pin of a block's data pin is the block input whose check or clock-to-output arc reaches it. A pin
# without such an arc has none.
set related_of {}
proc related_clock {inst pin_name} {
  global related_of
  set key "[[$inst getMaster] getName]/$pin_name"
  if {[dict exists $related_of $key]} {
    return [dict get $related_of $key]
  }
  set clock_key "[[$inst getMaster] getName] clocks"
  if {![dict exists $related_of $clock_key]} {
    set names {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"
        && [sta::is_clock [sta::find_pin "[$inst getName]/[[$pin getMTerm] getName]"]]} {
        lappend names [[$pin getMTerm] getName]
      }
    }
    dict set related_of $clock_key $names
  }
  set found {}
  set target [sta::find_pin "[$inst getName]/$pin_name"]
  foreach name [dict get $related_of $clock_key] {
    if {$name ne $pin_name && [llength [get_timing_edges -from [sta::find_pin "[$inst getName]/$name"] -to $target]]} {
      lappend found $name
    }
  }
  if {[llength $found] > 1} {
    error "hold report: $key is timed against several clock pins ($found)"
  }
  dict set related_of $key [lindex $found 0]
  return [lindex $found 0]
}

# endpoints below a net
# A scan-in pin, a block's scan input or a scan output ends a scan path, a D pin or a block's data input a
# functional one, and an output port a port path. Every other register pin is kept as its cell family and pin
# name.
set endpoints_of {}
proc endpoints {net} {
  global endpoints_of
  set id [$net getId]
  if {[dict exists $endpoints_of $id]} {
    return [dict get $endpoints_of $id]
  }
  dict set endpoints_of $id {}
  set found {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} {
      continue
    } elseif {[string match {scan_out*} [$port getName]]} {
      lappend found scan
    } else {
      lappend found "port [regsub {\[.*} [$port getName] {}]"
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    set name [[$pin getMTerm] getName]
    if {[$master isBlock]} {
      lappend found [expr {[string match {scan_in*} $name] ? "scan" : "functional"}]
    } elseif {[$master isSequential]} {
      switch -- $name {
        SI {lappend found scan}
        D {lappend found functional}
        default {lappend found "other [regsub {x[0-9].*$} [$master getName] {}]/$name"}
      }
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[endpoints [$output getNet]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set endpoints_of $id $found
  return $found
}

# start points above a net
set starts_of {}
proc starts {net} {
  global starts_of
  set id [$net getId]
  if {[dict exists $starts_of $id]} {
    return [dict get $starts_of $id]
  }
  dict set starts_of $id {}
  set found {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      lappend found "port [regsub {\[.*} [$port getName] {}]"
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend found register
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[starts [$input getNet]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set starts_of $id $found
  return $found
}

# classes
set order {scan ports functional other}
set counts [dict create {*}[concat {*}[lmap class $order {list $class 0}]]]
set first_counts $counts
set first_class_of {}
set other_pins {}
set port_groups {}
set port_first_groups {}
set output_groups {}
foreach entry $buffers {
  lassign $entry inst input output
  set ends [endpoints [$output getNet]]
  if {![llength $ends]} {
    error "hold report: [$inst getName] reaches no endpoint"
  }
  set classes {}
  set groups {}
  foreach end $ends {
    switch -glob -- $end {
      {other *} {
        lappend classes other
        dict incr other_pins [lindex $end 1]
      }
      {port *} {
        lappend classes ports
        dict incr output_groups [lindex $end 1]
      }
      scan - functional {lappend classes $end}
      default {error "hold report: [$inst getName] reaches $end, which has no class"}
    }
  }
  foreach start [starts [$input getNet]] {
    switch -glob -- $start {
      register {}
      {port *} {
        lappend classes ports
        lappend groups [lindex $start 1]
        dict incr port_groups [lindex $start 1]
      }
      default {error "hold report: [$inst getName] starts at $start, which has no class"}
    }
  }
  set classes [lsort -unique $classes]
  foreach class $classes {
    dict incr counts $class
  }
  foreach class $order {
    if {$class in $classes} {
      dict incr first_counts $class
      dict set first_class_of [$inst getName] $class
      break
    }
  }
  if {[dict get $first_class_of [$inst getName]] eq "ports"} {
    foreach group $groups {
      dict incr port_first_groups $group
    }
  }
}
set classified [tcl::mathop::+ {*}[dict values $first_counts]]
if {$classified != [llength $buffers]} {
  error "hold report: $classified of [llength $buffers] buffers classified"
}

# clock tree above a register
# The path runs from the register's clock pin up through tree buffers, inverters and clock gates to the clock
# port. Each net keeps the arrival at the pin that drives it, and the source of a leaf is its nearest gate or,
# for an ungated leaf, the port.
set arrival_at {}
set paths {}
proc pin_arrival {name {edge max}} {
  set value [get_property [sta::find_pin $name] arrival_${edge}_rise]
  if {![string is double -strict $value]} {
    error "hold report: no clock arrival at $name"
  }
  return $value
}
proc clock_pin {name} {
  foreach pin [[[ord::get_db_block] findInst $name] getITerms] {
    if {[[$pin getMTerm] getSigType] eq "CLOCK" && [$pin getNet] ne "NULL"} {
      return $pin
    }
  }
  error "hold report: $name has no clock net"
}
proc clock_path {net} {
  global arrival_at paths
  set leaf [$net getName]
  if {[dict exists $paths $leaf]} {
    return [dict get $paths $leaf]
  }
  set nets {}
  set source ""
  while 1 {
    lappend nets [$net getName]
    set port ""
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        set port [$term getName]
      }
    }
    if {$port ne ""} {
      dict set arrival_at [$net getName] 0.0
      if {$source eq ""} {
        set source $port
      }
      set root $port
      break
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      error "hold report: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    dict set arrival_at [$net getName] [pin_arrival "[$inst getName]/[[$driver getMTerm] getName]"]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      if {$source eq ""} {
        set source [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      error "hold report: clock tree of $leaf passes $master [$inst getName]"
    }
  }
  set path [list $nets $source $root]
  dict set paths $leaf $path
  return $path
}

# clock of a register pin
# A register pin is named inst/pin. A flop or gate is clocked at its clock pin, a block at the clock pin that
# times the named pin. The entry holds the clock pin, its arrival, the clock path and whether it is a block.
set clocks_of {}
proc register_clock {item} {
  global clocks_of
  if {[dict exists $clocks_of $item]} {
    return [dict get $clocks_of $item]
  }
  set cut [string last / $item]
  set name [string range $item 0 [expr {$cut - 1}]]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "hold report: no instance $name"
  }
  set is_block [[$inst getMaster] isBlock]
  if {$is_block} {
    set clock_name [related_clock $inst [string range $item [expr {$cut + 1}] end]]
    if {$clock_name eq ""} {
      error "hold report: $item has no clock arc"
    }
    set pin [$inst findITerm $clock_name]
  } else {
    set pin [clock_pin $name]
  }
  set pin_name "$name/[[$pin getMTerm] getName]"
  set entry [list $pin_name [pin_arrival $pin_name] [clock_path [$pin getNet]] $is_block]
  dict set clocks_of $item $entry
  return $entry
}

# driver of a net through buffers and inverters
# Returns the first other driver's pin or the port, with the parity of the inverters passed.
proc net_source {net through} {
  set parity 0
  while 1 {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list "port [$term getName]" $parity]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      error "hold report: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp $through $master]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $parity]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set parity [expr {1 - $parity}]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# sibling gates
# Siblings have one cell, enable, test enable and parent in the clock tree. The regrouping before the tree
# compares net names, but the placement's repair has already split some enable and scan enable nets with
# buffers and inverter pairs, and the tree, the repair and the Vt trim split and swap more later. Each net is
# therefore followed back through buffers and inverter pairs to its source, and the cell is taken without its
# Vt.
set families {}
proc gate_family {name} {
  global families
  if {[dict exists $families $name]} {
    return [dict get $families $name]
  }
  set inst [[ord::get_db_block] findInst $name]
  set family [list [regsub {_75t_[A-Z]+$} [[$inst getMaster] getName] {}]]
  foreach pin {ENA SE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "hold report: clock gate $name has no $pin net"
    }
    lappend family [net_source $net {^(BUF|HB|INV)}]
  }
  lappend family [lindex [clock_path [[$inst findITerm CLK] getNet]] 1]
  dict set families $name $family
  return $family
}

# clock relation of two registers
# The uncommon clock path is the sum of both clock arrivals less twice the arrival where their paths part. The
# hold check derates that part of the tree, and common path removal returns none of it.
set relations {same_leaf same_gate ungated siblings_shared siblings_apart unrelated_shared unrelated_apart one_ungated block
  two_clocks}
set relation_labels [dict create \
  same_leaf "same clock leaf" \
  same_gate "other leaf, same gate" \
  ungated "other leaf, both ungated" \
  siblings_shared "sibling gates sharing their last buffer" \
  siblings_apart "sibling gates on different buffers" \
  unrelated_shared "unrelated gates sharing their last buffer" \
  unrelated_apart "unrelated gates on different buffers" \
  one_ungated "one side ungated" \
  block "$block_kind at one end" \
  two_clocks "other clock" \
  port "scan port at one end"]
set relation_of {}
proc relation {launch capture} {
  global relation_of arrival_at
  lassign [register_clock $launch] launch_pin launch_time launch_path launch_block
  lassign [register_clock $capture] capture_pin capture_time capture_path capture_block
  lassign $launch_path launch_nets launch_source launch_root
  lassign $capture_path capture_nets capture_source capture_root
  set key "[lindex $launch_nets 0] [lindex $capture_nets 0] $launch_block $capture_block"
  if {![dict exists $relation_of $key]} {
    set common ""
    foreach net $capture_nets {
      if {$net in $launch_nets} {
        set common $net
        break
      }
    }
    if {$launch_root ne $capture_root} {
      set kind two_clocks
    } elseif {$launch_block || $capture_block} {
      set kind block
    } elseif {[lindex $launch_nets 0] eq [lindex $capture_nets 0]} {
      set kind same_leaf
    } elseif {$launch_source eq $capture_source} {
      set kind [expr {$launch_source eq $launch_root ? "ungated" : "same_gate"}]
    } elseif {$launch_source eq $launch_root || $capture_source eq $capture_root} {
      set kind one_ungated
    } else {
      set launch_clock [[[[ord::get_db_block] findInst $launch_source] findITerm CLK] getNet]
      set capture_clock [[[[ord::get_db_block] findInst $capture_source] findITerm CLK] getNet]
      set kind [expr {[gate_family $launch_source] eq [gate_family $capture_source] ? "siblings" : "unrelated"}]
      append kind [expr {$launch_clock eq $capture_clock ? "_shared" : "_apart"}]
    }
    if {$kind ne "two_clocks" && $common eq ""} {
      error "hold report: the clock paths of $launch and $capture share no net"
    }
    dict set relation_of $key [list $kind [expr {$common eq "" ? "" : [dict get $arrival_at $common]}]]
  }
  lassign [dict get $relation_of $key] kind common_time
  if {$kind eq "two_clocks"} {
    return [list $kind ""]
  }
  return [list $kind [expr {$launch_time + $capture_time - 2 * $common_time}]]
}

# hold path
# The window is the required time less the arrival at the start point: the capture clock's late arrival less
# the launch clock's early arrival (for a port, the reference register's), with the uncertainty and the hold
# time. The need is the hold buffers' delay on the path less its slack.
proc hold_path {from to what} {
  global hold_names
  set paths [find_timing_paths -from $from -to $to -path_delay min]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set start [get_property [lindex $points 0] arrival]
  set delay 0.0
  set previous ""
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    set time [get_property $point arrival]
    if {[dict exists $hold_names $inst] && $previous ne "" && [lindex $previous 0] eq $inst} {
      set delay [expr {$delay + $time - [lindex $previous 1]}]
    }
    set previous [list $inst $time]
  }
  set slack [get_property $path slack]
  set required [get_property $path required]
  foreach value [list $start $slack $required $delay] {
    if {![string is double -strict $value]} {
      error "hold report: the hold path $what cannot be read"
    }
  }
  list [expr {$required - $start}] $start $delay $slack [expr {$delay - $slack}]
}

# register pins around a net
# Launches are register outputs above a net, captures the D pins and timed block data inputs below it, both
# through any logic.
set launches_of {}
proc launches {net} {
  global launches_of
  set id [$net getId]
  if {[dict exists $launches_of $id]} {
    return [dict get $launches_of $id]
  }
  dict set launches_of $id {}
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend found "[$inst getName]/[[$pin getMTerm] getName]"
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[launches [$input getNet]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set launches_of $id $found
  return $found
}
proc functional_capture {pin} {
  set inst [$pin getInst]
  set master [$inst getMaster]
  set name [[$pin getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {![string match {scan_in*} $name] && [related_clock $inst $name] ne ""}]
  }
  return [expr {[$master isSequential] && $name eq "D"}]
}
set captures_of {}
proc captures {net} {
  global captures_of
  set id [$net getId]
  if {[dict exists $captures_of $id]} {
    return [dict get $captures_of $id]
  }
  dict set captures_of $id {}
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      if {[functional_capture $pin]} {
        lappend found "[$inst getName]/[[$pin getMTerm] getName]"
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[captures [$output getNet]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set captures_of $id $found
  return $found
}

# the register that drives a net through buffers and inverters alone, if any
proc direct_launch {net} {
  while 1 {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return ""
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# functional pairs
# Every launch and capture pair in the layout is classed by clock relation, and as logic-free where the capture
# is driven from its launch through buffers and inverters alone. A pair is buffered where a hold buffer whose
# first class is functional lies between them.
set pair_figures {}
foreach relation $relations {
  foreach path {free logic} {
    foreach figure {pairs buffered uncommon_sum uncommon_count buffered_sum buffered_count} {
      dict set pair_figures $relation,$path,$figure 0
    }
    foreach figure {buffers first slack need} {
      dict set pair_figures $relation,$path,$figure {}
    }
  }
}
set pair_buffers {}
set pairs_by_buffer {}
set other_first_pairs {}
foreach entry $buffers {
  lassign $entry inst input output
  set name [$inst getName]
  set first [dict get $first_class_of $name]
  set below [captures [$output getNet]]
  set above [launches [$input getNet]]
  if {$first eq "functional" && (![llength $below] || ![llength $above])} {
    error "hold report: functional buffer $name has [llength $above] launches and [llength $below] captures"
  }
  foreach capture $below {
    foreach launch $above {
      if {$first eq "functional"} {
        dict lappend pair_buffers [list $launch $capture] $name
        dict lappend pairs_by_buffer $name [list $launch $capture]
      } else {
        dict set other_first_pairs [list $launch $capture] 1
      }
    }
  }
}
set capture_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isSequential]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [functional_capture $pin]} {
      lappend capture_pins $pin
    }
  }
}
set pair_count 0
set pair_hold {}
set pair_path {}
set pair_relation {}
set unlaunched 0
foreach pin $capture_pins {
  set capture "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  set net [$pin getNet]
  set above [launches $net]
  if {![llength $above]} {
    incr unlaunched
    continue
  }
  set direct [direct_launch $net]
  if {$direct ne "" && $above ne [list $direct]} {
    error "hold report: $capture is driven through buffers from $direct but reaches [llength $above] launches"
  }
  set path [expr {$direct eq "" ? "logic" : "free"}]
  foreach launch $above {
    lassign [relation $launch $capture] kind uncommon
    set key [list $launch $capture]
    set figure $kind,$path
    dict incr pair_figures $figure,pairs
    if {$uncommon ne ""} {
      dict set pair_figures $figure,uncommon_sum [expr {[dict get $pair_figures $figure,uncommon_sum] + $uncommon}]
      dict incr pair_figures $figure,uncommon_count
    }
    if {[dict exists $pair_buffers $key]} {
      dict incr pair_figures $figure,buffered
      dict lappend pair_figures $figure,buffers {*}[dict get $pair_buffers $key]
      if {$uncommon ne ""} {
        dict set pair_figures $figure,buffered_sum [expr {[dict get $pair_figures $figure,buffered_sum] + $uncommon}]
        dict incr pair_figures $figure,buffered_count
      }
      dict set pair_path $key $path
      dict set pair_relation $key [list $kind $uncommon]
      set figures [hold_path [sta::find_instance [string range $launch 0 [expr {[string last / $launch] - 1}]]] \
        [sta::find_pin $capture] "from $launch to $capture"]
      if {![llength $figures]} {
        error "hold report: buffered pair $launch -> $capture has no hold path"
      }
      lassign $figures window start delay slack need
      dict set pair_hold $key [list $slack $need]
      dict lappend pair_figures $figure,slack $slack
      dict lappend pair_figures $figure,need $need
    }
    incr pair_count
  }
}
dict for {key names} $pair_buffers {
  if {![dict exists $pair_path $key]} {
    error "hold report: buffered pair $key is not among the layout's pairs"
  }
}
set other_only 0
dict for {key value} $other_first_pairs {
  if {![dict exists $pair_buffers $key]} {
    incr other_only
  }
}

# one class for each functional buffer
# A buffer counts in the class of its logic-free pairs where it has any, and there in the relation of its pair
# with the longest uncommon clock path.
set buffer_class {}
dict for {name pairs} $pairs_by_buffer {
  set best ""
  foreach pair $pairs {
    set key $pair
    set path [dict get $pair_path $key]
    lassign [dict get $pair_relation $key] kind uncommon
    set rank [list [expr {$path eq "free" ? 1 : 0}] [expr {$uncommon eq "" ? -1e9 : $uncommon}]]
    if {$best eq "" || [lindex $rank 0] > [lindex $best 0 0]
      || ([lindex $rank 0] == [lindex $best 0 0] && [lindex $rank 1] > [lindex $best 0 1])} {
      set best [list $rank $path $kind $uncommon $pair]
    }
  }
  lassign $best rank path kind uncommon pair
  dict lappend pair_figures $kind,$path,first $name
  dict set buffer_class $name [list $kind $path $uncommon {*}$pair [llength $pairs]]
}
if {[dict size $buffer_class] != [dict get $first_counts functional]} {
  error "hold report: [dict size $buffer_class] of [dict get $first_counts functional] functional buffers classed"
}

# register structures of the buffered logic-free pairs
proc structure {item} {
  regsub {\$_[A-Z0-9_]+_$} [regsub -all {\\?\[[0-9]+\\?\]} [string range $item 0 [expr {[string last / $item] - 1}]] {}] {}
}
set structures {}
dict for {key path} $pair_path {
  if {$path ne "free"} {
    continue
  }
  lassign $key launch capture
  set name "[structure $launch] -> [structure $capture]"
  dict incr structures $name
  dict lappend structure_buffers $name {*}[dict get $pair_buffers $key]
  dict lappend structure_relations $name [lindex [dict get $pair_relation $key] 0]
}

# scan hops
# Every scan-in pin, block scan input and scan output is traced back to its launch, with the hold buffers that
# the hop passes.
proc scan_launches {net} {
  global hold_names
  set launches {}
  set passed {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        lappend launches "port [$port getName]"
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend launches "[$inst getName]/[[$pin getMTerm] getName]"
        continue
      }
      if {[dict exists $hold_names [$inst getName]]} {
        lappend passed [$inst getName]
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [list [lsort -unique $launches] $passed]
}
set scan_captures {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [string match {scan_in*} [[$pin getMTerm] getName]]} {
        lappend scan_captures [list "[$inst getName]/[[$pin getMTerm] getName]" [$pin getNet]]
      }
    }
    continue
  }
  set pin [$inst findITerm SI]
  if {[$master isSequential] && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
    lappend scan_captures [list "[$inst getName]/SI" [$pin getNet]]
  }
}
foreach port [$block getBTerms] {
  if {[string match {scan_out*} [$port getName]]} {
    lappend scan_captures [list "port [$port getName]" [$port getNet]]
  }
}
set hop_kinds [concat $relations port]
foreach kind $hop_kinds {
  foreach figure {hops buffered buffers skew uncommon uncommon_buffered slack need untimed} {
    set hop_figures($kind,$figure) {}
  }
}
proc timing_end {item} {
  if {[string match {port *} $item]} {
    return [get_ports [lindex $item 1]]
  }
  set name [string range $item 0 [expr {[string last / $item] - 1}]]
  if {[[[[ord::get_db_block] findInst $name] getMaster] isBlock]} {
    return [sta::find_pin $item]
  }
  return [sta::find_instance $name]
}
set hops_by_buffer {}
foreach entry $scan_captures {
  lassign $entry capture net
  lassign [scan_launches $net] launches passed
  if {![llength $launches]} {
    error "hold report: nothing launches into $capture"
  }
  foreach launch $launches {
    set kind port
    set uncommon ""
    if {![string match {port *} $launch] && ![string match {port *} $capture]} {
      lassign [relation $launch $capture] kind uncommon
    }
    lappend hop_figures($kind,hops) $launch
    if {[llength $passed]} {
      lappend hop_figures($kind,buffered) $launch
      lappend hop_figures($kind,buffers) {*}$passed
      set to [expr {[string match {port *} $capture] ? [timing_end $capture] : [sta::find_pin $capture]}]
      set figures [hold_path [timing_end $launch] $to "from $launch to $capture"]
      if {[llength $figures]} {
        lassign $figures window start delay slack need
        lappend hop_figures($kind,slack) $slack
        lappend hop_figures($kind,need) $need
      } else {
        lappend hop_figures($kind,untimed) $launch
        set slack ""
        set need ""
      }
      foreach name $passed {
        dict lappend hops_by_buffer $name [list $kind $uncommon $launch $capture $slack $need]
      }
    }
    if {$uncommon eq ""} {
      continue
    }
    set skew [expr {abs([lindex [register_clock $capture] 1] - [lindex [register_clock $launch] 1])}]
    lappend hop_figures($kind,skew) $skew
    lappend hop_figures($kind,uncommon) $uncommon
    if {[llength $passed]} {
      lappend hop_figures($kind,uncommon_buffered) $uncommon
    }
  }
}
set scan_first {}
dict for {name class} $first_class_of {
  if {$class ne "scan"} {
    continue
  }
  if {![dict exists $hops_by_buffer $name]} {
    error "hold report: scan buffer $name lies on no traced hop"
  }
  lappend scan_first $name
}

# port inputs
# The inputs' minimum delay is 0 against the register nearest the mean clock arrival of the level's own flops.
# Each capture register's arrival is given against that mean, midway between early and late as the constraints
# take it, and each buffered port path's hold window, buffer delay and slack are read from the timer.
proc mid_arrival {name} {
  expr {([pin_arrival $name min] + [pin_arrival $name max]) / 2}
}
set clock_sums {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set pin [clock_pin [$inst getName]]
  set root [lindex [clock_path [$pin getNet]] 2]
  dict lappend clock_sums $root [mid_arrival "[$inst getName]/[[$pin getMTerm] getName]"]
}
set clock_means {}
dict for {root times} $clock_sums {
  dict set clock_means $root [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc port_captures {net} {
  global hold_names
  set found {}
  set seen {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net buffered
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId],$buffered]} {
      continue
    }
    dict set seen [$net getId],$buffered 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        set item "[$inst getName]/[[$pin getMTerm] getName]"
        if {![dict exists $found $item] || $buffered} {
          dict set found $item $buffered
        }
        continue
      }
      set next [expr {$buffered || [dict exists $hold_names [$inst getName]]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $next]
        }
      }
    }
  }
  return $found
}
set port_figures {}
set group_ports {}
foreach port [$block getBTerms] {
  set group [regsub {\[.*} [$port getName] {}]
  if {[$port getIoType] ne "INPUT" || ![dict exists $port_groups $group]} {
    continue
  }
  dict lappend group_ports $group [$port getName]
  dict for {item buffered} [port_captures [$port getNet]] {
    if {[dict exists $port_figures $group,$item]} {
      set buffered [expr {$buffered || [dict get $port_figures $group,$item]}]
    }
    dict set port_figures $group,$item $buffered
  }
}

set port_rows {}
dict for {key buffered} $port_figures {
  set cut [string first , $key]
  set group [string range $key 0 [expr {$cut - 1}]]
  set item [string range $key [expr {$cut + 1}] end]
  set inst [$block findInst [string range $item 0 [expr {[string last / $item] - 1}]]]
  if {$buffered} {
    set figures [hold_path [get_ports [dict get $group_ports $group]] [sta::find_pin $item] "from $group to $item"]
    if {![llength $figures]} {
      dict lappend port_rows $group,untimed $item
    } else {
      set root [lindex [register_clock $item] 2 2]
      if {![dict exists $clock_means $root]} {
        error "hold report: $item is clocked from $root, which clocks no register"
      }
      lset figures 1 [expr {[lindex $figures 1] - [dict get $clock_means $root]}]
      foreach name {window reference delay slack need} value $figures {
        dict lappend port_rows $group,$name $value
      }
    }
  }
  if {[[$inst getMaster] isBlock]} {
    dict lappend port_rows $group,blocks $item
    if {$buffered} {
      dict lappend port_rows $group,blocks_buffered $item
    }
    if {$level eq "fme_unit"} {
      continue
    }
  }
  lassign [register_clock $item] clock_name time path
  set root [lindex $path 2]
  if {![dict exists $clock_means $root]} {
    error "hold report: $item is clocked from $root, which clocks no register"
  }
  set offset [expr {[mid_arrival $clock_name] - [dict get $clock_means $root]}]
  dict lappend port_rows $group,all $offset
  if {$buffered} {
    dict lappend port_rows $group,buffered $offset
  }
}
foreach group [dict keys $port_groups] {
  if {![dict exists $port_rows $group,all] && ![dict exists $port_rows $group,blocks]} {
    error "hold report: port group $group captures into no register"
  }
}

# report
proc mean {values} {
  expr {[llength $values] ? [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] : "-"}
}
proc ratio {sum count} {
  expr {$count ? [format %.1f [expr {double($sum) / $count}]] : "-"}
}
proc extreme {function values} {
  expr {[llength $values] ? [format %.1f [tcl::mathfunc::$function {*}$values]] : "-"}
}
proc figure {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}
proc rows {key} {
  global port_rows
  expr {[dict exists $port_rows $key] ? [dict get $port_rows $key] : {}}
}
proc brief {item} {
  set gate [lindex [lindex [register_clock $item] 2] 1]
  return "$item ($gate)"
}
set report [open $report_file w]
puts $report "level $level layout $layout spef $spef corner $corner mode $mode"
puts $report "hold buffers [llength $buffers] ([join [lmap {master count} $masters {list $master $count}] {, }])"
puts $report "named hold<N> by the repair $inserted, other cells sized to a delay cell $sized"
puts $report ""
puts $report "class buffers first_class"
foreach class $order {
  puts $report "$class [dict get $counts $class] [dict get $first_counts $class]"
}
if {[dict size $output_groups]} {
  puts $report ""
  puts $report "output port buffers"
  foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $output_groups] {
    puts $report "$group $count"
  }
}
if {[dict size $other_pins]} {
  puts $report ""
  puts $report "other endpoint buffers"
  foreach {pin count} [lsort -stride 2 -index 1 -integer -decreasing $other_pins] {
    puts $report "$pin $count"
  }
}

puts $report ""
puts $report "functional pairs (late clock arrivals at $corner in ps; uncommon is the clock path that the two registers do not share)"
puts $report "$pair_count pairs of registers, $unlaunched captures with no launch register"
puts $report "[dict size $pair_buffers] pairs buffered by functional buffers, $other_only more by scan or port buffers alone"
puts $report "(slack and need are those of the worst hold path of each buffered pair; need is its hold buffers' delay less its slack,"
puts $report "and a pair whose need is 0 or less meets hold without its hold buffers)"
if {$level eq "fme_unit"} {
  puts $report "(at an engine pin the uncommon path ends at the pin and leaves out the engine's own tree)"
}
puts $report "relation, path: pairs buffered_pairs hold_buffers buffers_counted_here mean_uncommon mean_uncommon_buffered mean_slack min_slack mean_need max_need pairs_in_need"
set first_sum 0
foreach relation $relations {
  foreach path {free logic} {
    set figures [lmap figure {pairs buffered buffers first uncommon_sum uncommon_count buffered_sum buffered_count slack need} {
      dict get $pair_figures $relation,$path,$figure
    }]
    lassign $figures pairs buffered buffer_names first uncommon_sum uncommon_count buffered_sum buffered_count slack need
    incr first_sum [llength $first]
    puts $report [format "%s, %s: %d %d %d %d %s %s %s %s %s %s %d" [dict get $relation_labels $relation] \
      [expr {$path eq "free" ? "logic-free" : "logic"}] $pairs $buffered [llength [lsort -unique $buffer_names]] \
      [llength $first] [ratio $uncommon_sum $uncommon_count] [ratio $buffered_sum $buffered_count] [mean $slack] \
      [extreme min $slack] [mean $need] [extreme max $need] [llength [lmap value $need {expr {$value > 0 ? 1 : [continue]}}]]]
  }
}
puts $report "functional buffers counted: $first_sum"

puts $report ""
puts $report "buffered logic-free pairs by register (launch -> capture, bit indices stripped): pairs hold_buffers relations"
set ranked [lsort -stride 2 -index 1 -integer -decreasing $structures]
foreach {name count} [lrange $ranked 0 29] {
  set relation_counts {}
  foreach relation [dict get $structure_relations $name] {
    dict incr relation_counts $relation
  }
  puts $report "$name: $count [llength [lsort -unique [dict get $structure_buffers $name]]] [join $relation_counts { }]"
}
if {[dict size $structures] > 15} {
  puts $report "[expr {[dict size $structures] - 15}] more structures"
}

puts $report ""
puts $report "port inputs (arrivals midway between early and late at $corner in ps, against the mean of the level's flops on the same clock)"
puts $report "clock means: [join [lmap {root value} $clock_means {format "%s %.1f" $root $value}] {, }]"
puts $report "group: buffers first_class_buffers captures buffered_captures mean_offset_all mean_offset_buffered min_offset_buffered max_offset_buffered buffered_over_30 $block_kind\_pins buffered_$block_kind\_pins"
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $port_groups] {
  set all [rows $group,all]
  set buffered [rows $group,buffered]
  set late [llength [lmap offset $buffered {expr {$offset > 30 ? 1 : [continue]}}]]
  puts $report [format "%s: %d %d %d %d %s %s %s %s %d %d %d" $group $count \
    [expr {[dict exists $port_first_groups $group] ? [dict get $port_first_groups $group] : 0}] \
    [llength $all] [llength $buffered] [mean $all] [mean $buffered] [extreme min $buffered] [extreme max $buffered] $late \
    [llength [rows $group,blocks]] [llength [rows $group,blocks_buffered]]]
}
if {$level eq "fme_unit"} {
  puts $report "engine pins are counted apart: their registers lie behind the view's own clock latency"
}
puts $report "hold paths of the buffered captures (window is required time less arrival at the port; reference is the port"
puts $report "arrival less the clock mean; need is the hold buffers' delay less the slack)"
puts $report "group: paths untimed mean_window mean_reference mean_buffer_delay mean_slack min_slack mean_need max_need paths_in_need"
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $port_groups] {
  puts $report [format "%s: %d %d %s %s %s %s %s %s %s %d" $group [llength [rows $group,slack]] [llength [rows $group,untimed]] \
    [mean [rows $group,window]] [mean [rows $group,reference]] [mean [rows $group,delay]] [mean [rows $group,slack]] \
    [extreme min [rows $group,slack]] [mean [rows $group,need]] [extreme max [rows $group,need]] \
    [llength [lmap value [rows $group,need] {expr {$value > 0 ? 1 : [continue]}}]]]
}

puts $report ""
puts $report "scan hops (late clock arrivals at $corner in ps)"
puts $report "relation: hops buffered_hops hold_buffers mean_abs_skew mean_uncommon mean_uncommon_buffered untimed_buffered_hops mean_slack min_slack mean_need max_need hops_in_need"
foreach kind $hop_kinds {
  set hops [llength $hop_figures($kind,hops)]
  set buffered [llength $hop_figures($kind,buffered)]
  set unique [llength [lsort -unique $hop_figures($kind,buffers)]]
  set need $hop_figures($kind,need)
  puts $report [format "%s: %d %d %d %s %s %s %d %s %s %s %s %d" [dict get $relation_labels $kind] $hops $buffered $unique \
    [mean $hop_figures($kind,skew)] [mean $hop_figures($kind,uncommon)] [mean $hop_figures($kind,uncommon_buffered)] \
    [llength $hop_figures($kind,untimed)] [mean $hop_figures($kind,slack)] [extreme min $hop_figures($kind,slack)] \
    [mean $need] [extreme max $need] [llength [lmap value $need {expr {$value > 0 ? 1 : [continue]}}]]]
}

puts $report ""
puts $report "functional buffers: buffer relation path uncommon slack need launch (gate) -> capture (gate) pairs"
foreach name [lsort -dictionary [dict keys $buffer_class]] {
  lassign [dict get $buffer_class $name] kind path uncommon launch capture pairs
  lassign [dict get $pair_hold [list $launch $capture]] slack need
  puts $report [format "%s %s %s %s %.1f %.1f %s -> %s %d" $name $kind [expr {$path eq "free" ? "logic-free" : "logic"}] \
    [figure $uncommon] $slack $need [brief $launch] [brief $capture] $pairs]
}
puts $report ""
puts $report "scan buffers: buffer relation uncommon slack need launch -> capture"
foreach name [lsort -dictionary $scan_first] {
  foreach hop [dict get $hops_by_buffer $name] {
    lassign $hop kind uncommon launch capture slack need
    puts $report "$name $kind [figure $uncommon] [figure $slack] [figure $need] $launch -> $capture"
  }
}
close $report

foreach class $order {
  puts "hold buffers: $class [dict get $counts $class], first class [dict get $first_counts $class]"
}
puts "hold buffers: [llength $buffers] in total, report $report_file"
