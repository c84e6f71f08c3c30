# clock gate regrouping
# Synthesis splits a wide enable group among sibling gates by bit order, so that neighbouring registers, such as
# the stages of a delay line, can hang on different gates and see the derate on clock paths that they do not
# share. Siblings have the same enable, test enable, clock and cell, so their loads are shared out again by
# place: the group's registers are cut into compact clusters of the siblings' sizes, and each gate moves to the
# centre of its cluster.
proc gate_clusters {loads sizes} {
  if {[llength $sizes] == 1} {
    return [list $loads]
  }
  set half [expr {[llength $sizes] / 2}]
  set first_sizes [lrange $sizes 0 [expr {$half - 1}]]
  set first_count [tcl::mathop::+ {*}$first_sizes]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $index $loads]
  concat [gate_clusters [lrange $loads 0 [expr {$first_count - 1}]] $first_sizes] \
    [gate_clusters [lrange $loads $first_count end] [lrange $sizes $half end]]
}

proc regroup_clock_gates {block} {
  set families {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match {ICG*} $master]} {
      continue
    }
    set key [list $master]
    foreach pin {CLK ENA SE} {
      set net [[$inst findITerm $pin] getNet]
      lappend key [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict lappend families $key $inst
  }
  set moved_pins 0
  set regrouped 0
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
    set clusters [gate_clusters $loads $sizes]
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
  puts "clock gates: $regrouped sibling groups regrouped by place, $moved_pins register clock pins moved"
}
