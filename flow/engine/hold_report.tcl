source flow/engine/settings.tcl
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set layout [setting HOLD_DB $build_dir/6_final.odb]
set spef [setting HOLD_SPEF $build_dir/6_final.spef]
set report_file [setting HOLD_REPORT $build_dir/reports/hold_buffers.rpt]
set lib_corners [list [setting HOLD_CORNER FF]]
foreach file [list $layout $spef] {
  if {![file exists $file]} {
    error "hold report: no file $file"
  }
}
source flow/common/libraries.tcl
read_db $layout
set block [ord::get_db_block]

# hold buffers
# The repair names every buffer that it inserts for hold hold<N>, at each of its three runs.
set buffers {}
set masters {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    error "hold report: [$inst getName] ([[$inst getMaster] getName]) is not a buffer"
  }
  lappend buffers [list $inst [lindex $inputs 0] [lindex $outputs 0]]
  dict incr masters [[$inst getMaster] getName]
}
if {![llength $buffers]} {
  error "hold report: no hold buffers in $layout"
}

# timing at one corner, for the clock arrivals
set SIGNOFF_MODE func
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef
interp recursionlimit {} 100000

# endpoints below a net
# A scan-in pin or a scan output ends a scan path, a D pin or an SRAM input a functional one, and an output port
# a port path. Every other register pin is kept as its cell family and pin name.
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
      lappend found functional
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
set other_pins {}
set port_groups {}
foreach entry $buffers {
  lassign $entry inst input output
  set ends [endpoints [$output getNet]]
  if {![llength $ends]} {
    error "hold report: [$inst getName] reaches no endpoint"
  }
  set classes {}
  foreach end [concat $ends [starts [$input getNet]]] {
    switch -glob -- $end {
      register {}
      {other *} {
        lappend classes other
        dict incr other_pins [lindex $end 1]
      }
      {port *} {
        lappend classes ports
        dict incr port_groups [lindex $end 1]
      }
      default {lappend classes $end}
    }
  }
  set classes [lsort -unique $classes]
  foreach class $classes {
    dict incr counts $class
  }
  foreach class $order {
    if {$class in $classes} {
      dict incr first_counts $class
      break
    }
  }
}
set classified [tcl::mathop::+ {*}[dict values $first_counts]]
if {$classified != [llength $buffers]} {
  error "hold report: $classified of [llength $buffers] buffers classified"
}

# launch side of a scan hop
# Walks back from a scan-in pin or scan output through buffers and logic to the registers and ports that drive
# it, and returns them with the hold buffers that it passed.
proc scan_launches {net} {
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
        lappend launches [$inst getName]
        continue
      }
      if {[regexp {^hold[0-9]+$} [$inst getName]]} {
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

# clock tree above a register
# The path runs from the register's clock pin up through tree buffers, inverters and clock gates to the clock
# port. Each net keeps the arrival at the pin that drives it, and the source of a leaf is its nearest gate or,
# for an ungated leaf, the port.
set arrival_at {}
set paths {}
proc pin_arrival {name} {
  set value [get_property [sta::find_pin $name] arrival_max_rise]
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

# scan hops
# Every scan-in pin and scan output is traced back to its launch. A hop stays on one leaf when both registers
# hang on the same clock net. Its uncommon clock path is the sum of both clock arrivals less twice the arrival
# where their paths part. The hold check derates that part of the tree, and common path removal returns none of it.
set captures {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SI]
  if {[[$inst getMaster] isSequential] && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
    lappend captures [list [$inst getName] [$pin getNet]]
  }
}
foreach port [$block getBTerms] {
  if {[string match {scan_out*} [$port getName]]} {
    lappend captures [list "port [$port getName]" [$port getNet]]
  }
}
set kinds {same_leaf one_source two_sources two_clocks port}
foreach kind $kinds {
  foreach figure {hops buffered buffers skew uncommon uncommon_buffered} {
    set hop_figures($kind,$figure) {}
  }
}
foreach entry $captures {
  lassign $entry capture net
  lassign [scan_launches $net] launches passed
  if {![llength $launches]} {
    error "hold report: nothing launches into $capture"
  }
  foreach launch $launches {
    set kind port
    if {![string match {port *} $launch] && ![string match {port *} $capture]} {
      set launch_pin [clock_pin $launch]
      set capture_pin [clock_pin $capture]
      lassign [clock_path [$launch_pin getNet]] launch_nets launch_source launch_root
      lassign [clock_path [$capture_pin getNet]] capture_nets capture_source capture_root
      if {[lindex $launch_nets 0] eq [lindex $capture_nets 0]} {
        set kind same_leaf
      } elseif {$launch_root ne $capture_root} {
        set kind two_clocks
      } elseif {$launch_source eq $capture_source} {
        set kind one_source
      } else {
        set kind two_sources
      }
    }
    lappend hop_figures($kind,hops) $launch
    if {[llength $passed]} {
      lappend hop_figures($kind,buffered) $launch
      lappend hop_figures($kind,buffers) {*}$passed
    }
    if {$kind in {port two_clocks}} {
      continue
    }
    set launch_time [pin_arrival "$launch/[[$launch_pin getMTerm] getName]"]
    set capture_time [pin_arrival "$capture/[[$capture_pin getMTerm] getName]"]
    foreach common $capture_nets {
      if {$common in $launch_nets} {
        break
      }
    }
    set uncommon [expr {$launch_time + $capture_time - 2 * [dict get $arrival_at $common]}]
    lappend hop_figures($kind,skew) [expr {abs($capture_time - $launch_time)}]
    lappend hop_figures($kind,uncommon) $uncommon
    if {[llength $passed]} {
      lappend hop_figures($kind,uncommon_buffered) $uncommon
    }
  }
}

# report
proc mean {values} {
  expr {[llength $values] ? [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] : "-"}
}
set labels {
  same_leaf "same clock leaf"
  one_source "other leaf, same gate or port"
  two_sources "other leaf, other gate"
  two_clocks "other clock"
  port "scan port at one end"
}
set report [open $report_file w]
puts $report "layout $layout spef $spef corner $lib_corners"
puts $report "hold buffers [llength $buffers] ([join [lmap {master count} $masters {list $master $count}] {, }])"
puts $report ""
puts $report "class buffers first_class"
foreach class $order {
  puts $report "$class [dict get $counts $class] [dict get $first_counts $class]"
}
puts $report ""
puts $report "port buffers by port"
foreach {port count} [lsort -stride 2 -index 1 -integer -decreasing $port_groups] {
  puts $report "$port $count"
}
if {[dict size $other_pins]} {
  puts $report ""
  puts $report "other endpoint buffers"
  foreach {pin count} [lsort -stride 2 -index 1 -integer -decreasing $other_pins] {
    puts $report "$pin $count"
  }
}
puts $report ""
puts $report "scan hops (late clock arrivals at $lib_corners in ps; uncommon is the clock path that the two registers do not share)"
puts $report "hop: hops buffered_hops hold_buffers mean_abs_skew mean_uncommon mean_uncommon_buffered"
foreach kind $kinds {
  set hops [llength $hop_figures($kind,hops)]
  set buffered [llength $hop_figures($kind,buffered)]
  set unique [llength [lsort -unique $hop_figures($kind,buffers)]]
  puts $report [format "%s: %d %d %d %s %s %s" [dict get $labels $kind] $hops $buffered $unique \
    [mean $hop_figures($kind,skew)] [mean $hop_figures($kind,uncommon)] [mean $hop_figures($kind,uncommon_buffered)]]
  puts "hold buffers: scan hops on $kind $hops, $buffered with $unique hold buffers"
}
close $report
foreach class $order {
  puts "hold buffers: $class [dict get $counts $class], first class [dict get $first_counts $class]"
}
puts "hold buffers: [llength $buffers] in total, report $report_file"
