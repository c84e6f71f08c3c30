# clock gate regrouping
# Synthesis splits a wide enable group among sibling gates by bit order, so that neighbouring registers, such as
# the stages of a delay line, can hang on different gates and see the derate on clock paths that they do not
# share. Siblings have the same enable, test enable, clock and cell, so their loads are shared out again by
# place: the group's registers are cut into compact clusters of the siblings' sizes, and each gate moves to the
# centre of its cluster. Registers joined by a transfer without logic (a delay line's stages, a store row's head
# and tail) move as one unit, so that both ends of the transfer hang on one gate and only the local skew of that
# gate's tree counts against their hold check.
proc gate_clusters {units sizes} {
  if {[llength $sizes] == 1 || [llength $units] < 2} {
    return [list $units]
  }
  set half [expr {[llength $sizes] / 2}]
  set first_sizes [lrange $sizes 0 [expr {$half - 1}]]
  set first_count [tcl::mathop::+ {*}$first_sizes]
  set xs [lmap unit $units {lindex $unit 1}]
  set ys [lmap unit $units {lindex $unit 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set units [lsort -real -index $index $units]
  set split 0
  set count 0
  foreach unit $units {
    if {$count + [lindex $unit 0] / 2.0 > $first_count} break
    incr count [lindex $unit 0]
    incr split
  }
  set split [expr {max(1, min($split, [llength $units] - 1))}]
  concat [gate_clusters [lrange $units 0 [expr {$split - 1}]] $first_sizes] \
    [gate_clusters [lrange $units $split end] [lrange $sizes $half end]]
}

# registers joined by a path of buffers and inverters only
proc transfer_targets {net depth} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      if {[[$pin getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[transfer_targets [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc union_root {name key} {
  upvar $name parent
  while {[dict get $parent $key] ne $key} {
    set key [dict get $parent $key]
  }
  return $key
}

# the signal behind a net, through buffers and inverter pairs
# Placement buffers the wide enable and scan enable nets, so siblings are found by the source of each pin.
proc net_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
  }
  return [list "" $inverted]
}

proc regroup_clock_gates {block} {
  set families {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match {ICG*} $master]} {
      continue
    }
    set key [list [regsub {_ASAP7_75t_\w+$} $master {}]]
    foreach pin {CLK ENA SE} {
      lappend key [net_source [[$inst findITerm $pin] getNet]]
    }
    dict lappend families $key $inst
  }
  set moved_pins 0
  set regrouped 0
  set joined 0
  dict for {key gates} $families {
    if {[llength $gates] < 2} {
      continue
    }
    set loads {}
    set sizes {}
    set plain 1
    foreach gate $gates {
      set net [[$gate findITerm GCLK] getNet]
      set count 0
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          continue
        }
        set inst [$pin getInst]
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match {ICG*} [[$inst getMaster] getName]]} {
          set plain 0
        }
        lassign [$inst getLocation] x y
        lappend loads [list $pin $x $y]
        incr count
      }
      lappend sizes $count
    }
    if {!$plain || [lsearch -exact $sizes 0] >= 0} {
      continue
    }
    set sizes [lsort -integer -decreasing $sizes]

    # units of registers joined by transfers without logic
    set parent {}
    foreach load $loads {
      set inst [[lindex $load 0] getInst]
      dict set parent [$inst getName] [$inst getName]
    }
    foreach load $loads {
      set inst [[lindex $load 0] getInst]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach target [transfer_targets [$output getNet] 4] {
          set other [$target getName]
          if {![dict exists $parent $other]} continue
          set a [union_root parent [$inst getName]]
          set b [union_root parent $other]
          if {$a ne $b} {
            dict set parent $a $b
            incr joined
          }
        }
      }
    }
    set members {}
    foreach load $loads {
      dict lappend members [union_root parent [[[lindex $load 0] getInst] getName]] $load
    }
    set units {}
    dict for {root group} $members {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group])}]
      lappend units [list [llength $group] $x $y $group]
    }
    set clusters {}
    foreach cluster [gate_clusters $units $sizes] {
      lappend clusters [concat {*}[lmap unit $cluster {lindex $unit 3}]]
    }
    set free $gates
    foreach cluster $clusters {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / double([llength $cluster]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]] / double([llength $cluster]))}]
      set best ""
      foreach gate $free {
        lassign [$gate getLocation] gate_x gate_y
        set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $gate]
        }
      }
      set gate [lindex $best 1]
      set free [lsearch -all -inline -exact -not $free $gate]
      set net [[$gate findITerm GCLK] getNet]
      foreach load $cluster {
        set pin [lindex $load 0]
        if {[$pin getNet] ne $net} {
          $pin disconnect
          $pin connect $net
          incr moved_pins
        }
      }
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
    }
    incr regrouped
  }
  puts "clock gates: $regrouped sibling groups regrouped by place, $moved_pins register clock pins moved, $joined transfers kept under one gate"
}
