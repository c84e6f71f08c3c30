proc argument {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "clock tree check: $name is not set"
  }
  return $default
}
set level [argument CLOCK_LEVEL fme_engine]
set layout [argument CLOCK_LAYOUT]
set spef [argument CLOCK_SPEF]
set lib_corner [argument CLOCK_CORNER]
set clock_pin [argument CLOCK_PIN clk]
set period [argument CLOCK_PERIOD 888.8]
set insertion_limit [argument CLOCK_INSERTION_PS 250]
set skew_limit [argument CLOCK_SKEW_PS 25]
set derate [argument CLOCK_DERATE 0.05]
set derated_skew_limit [argument CLOCK_DERATED_SKEW_PS none]
set report_file [argument CLOCK_REPORT /dev/stdout]
foreach file [list $layout $spef] {
  if {![file exists $file]} {
    error "clock tree check: no file $file"
  }
}

# clock-path slew limit
# An explicit CLOCK_SLEW_PS wins. Otherwise every set_max_transition -clock_path line of the SDC must give a
# plain number, and the smallest binds.
set slew_limit ""
if {[info exists ::env(CLOCK_SLEW_PS)] && $::env(CLOCK_SLEW_PS) ne ""} {
  set slew_limit $::env(CLOCK_SLEW_PS)
} elseif {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
  set channel [open $::env(CLOCK_SDC)]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*set_max_transition\M} $line] || ![string match {*-clock_path*} $line]} {
      continue
    }
    if {![regexp {set_max_transition\s+(?:-\S+\s+)*?([0-9]+(?:\.[0-9]*)?)\s} $line -> value]} {
      error "clock tree check: cannot read the limit in: $line"
    }
    if {$slew_limit eq "" || $value < $slew_limit} {
      set slew_limit $value
    }
  }
  close $channel
}

# design at one corner
set settings [dict create fme_engine flow/engine/settings.tcl fme_unit flow/top/settings.tcl]
if {![dict exists $settings $level]} {
  error "clock tree check: unknown level $level"
}
source [dict get $settings $level]
set lib_corners [list $lib_corner]
source flow/common/libraries.tcl
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
create_clock -name $clock_pin -period $period [get_ports $clock_pin]
set_propagated_clock [all_clocks]
read_spef $spef
set block [ord::get_db_block]

# tree walk
# Every pin from the clock port to the sinks, with the net that feeds each. Registers and macros end the walk,
# buffers, inverters and clock gates pass it on through their outputs.
set root [[$block findBTerm $clock_pin] getNet]
set parent_of [dict create [$root getName] ""]
set tree_pins {}
set sinks {}
set queue [list $root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT" || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    set name "[$inst getName]/[[$pin getMTerm] getName]"
    lappend tree_pins $name
    set sta_pin [get_pins $name]
    if {[$master isBlock] || ([$master isSequential] && ![string match {ICG*} [$master getName]])} {
      if {[get_property $sta_pin is_register_clock] || [$master isBlock]} {
        lappend sinks [list $name [$net getName]]
      }
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
        set child [$out getNet]
        lappend tree_pins "[$inst getName]/[[$out getMTerm] getName]"
        if {![dict exists $parent_of [$child getName]]} {
          dict set parent_of [$child getName] [list [$net getName] "[$inst getName]/[[$out getMTerm] getName]"]
          lappend queue $child
        }
      }
    }
  }
}
if {![llength $sinks]} {
  error "clock tree check: $clock_pin reaches no register"
}

proc arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value]} {
    error "clock tree check: no clock arrival at $name"
  }
  return $value
}

# insertion at every sink
set report [open $report_file w]
puts $report "level $level corner $lib_corner clock $clock_pin layout $layout spef $spef"
puts $report "sink arrival_ps"
set arrivals {}
foreach sink $sinks {
  lassign $sink name net
  set time [arrival $name]
  dict set arrivals $name $time
  puts $report [format "%s %.1f" $name $time]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]

# derated skew
# For two sinks whose paths part at the driver of net N (arrival c), a late derate on one and an early derate on
# the other give (1 + d) late - (1 - d) early - 2 d c. Each net keeps the latest and earliest sink below each of
# its branches, and the worst pair is taken from two different branches.
set branch_times {}
foreach sink $sinks {
  lassign $sink name net
  set time [dict get $arrivals $name]
  dict lappend branch_times $net [list $name $time $name $time]
}
set derated_skew 0.0
set worst_pair {}
foreach net [lreverse [dict keys $parent_of]] {
  if {![dict exists $branch_times $net]} {
    continue
  }
  set branches [dict get $branch_times $net]
  set parent [dict get $parent_of $net]
  set common [expr {$parent eq "" ? 0.0 : [arrival [lindex $parent 1]]}]
  set index 0
  foreach late $branches {
    set other 0
    foreach early $branches {
      if {$index != $other} {
        set value [expr {(1 + $derate) * [lindex $late 1] - (1 - $derate) * [lindex $early 3] - 2 * $derate * $common}]
        if {$value > $derated_skew} {
          set derated_skew $value
          set worst_pair [list [lindex $late 0] [lindex $early 2]]
        }
      }
      incr other
    }
    incr index
  }
  if {$parent ne ""} {
    set latest_branch [lindex [lsort -real -decreasing -index 1 $branches] 0]
    set earliest_branch [lindex [lsort -real -index 3 $branches] 0]
    dict lappend branch_times [lindex $parent 0] [concat [lrange $latest_branch 0 1] [lrange $earliest_branch 2 3]]
  }
}

# slew at every pin of the tree
puts $report "tree_pin slew_ps"
set worst_slew 0.0
set worst_slew_pin ""
foreach name [lsort -unique $tree_pins] {
  set slew [get_property [get_pins $name] slew_max]
  if {![string is double -strict $slew]} {
    error "clock tree check: no slew at $name"
  }
  puts $report [format "%s %.1f" $name $slew]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
}

# verdict
set failures {}
set insertion [expr {(1 + $derate) * $latest}]
if {$insertion > $insertion_limit} {
  lappend failures [format "insertion %.1f ps over %s" $insertion $insertion_limit]
}
if {$latest - $earliest > $skew_limit} {
  lappend failures [format "skew %.1f ps over %s" [expr {$latest - $earliest}] $skew_limit]
}
if {$derated_skew_limit ne "none" && $derated_skew > $derated_skew_limit} {
  lappend failures [format "derated skew %.1f ps over %s" $derated_skew $derated_skew_limit]
}
if {$slew_limit ne "" && $worst_slew > $slew_limit} {
  lappend failures [format "slew %.1f ps at %s over %s" $worst_slew $worst_slew_pin $slew_limit]
}
set summary [list \
  [format "sinks %d, tree pins %d" [llength $sinks] [llength [lsort -unique $tree_pins]]] \
  [format "insertion %.1f ps nominal, %.1f ps derated (limit %s)" $latest $insertion $insertion_limit] \
  [format "earliest sink %.1f ps, skew %.1f ps nominal (limit %s)" $earliest [expr {$latest - $earliest}] $skew_limit] \
  [format "derated skew %.1f ps (limit %s) between %s" $derated_skew $derated_skew_limit [join $worst_pair " and "]] \
  [format "worst slew %.1f ps at %s (limit %s)" $worst_slew $worst_slew_pin [expr {$slew_limit eq "" ? "none set" : $slew_limit}]]]
foreach line $summary {
  puts $report $line
  puts "clock tree $lib_corner: $line"
}
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "clock tree $lib_corner: FAIL $failure"
}
puts $report [expr {[llength $failures] ? "clock tree check: FAIL" : "clock tree check: PASS"}]
close $report
if {[llength $failures]} {
  error "clock tree check failed at $lib_corner"
}
puts "clock tree $lib_corner: PASS"
