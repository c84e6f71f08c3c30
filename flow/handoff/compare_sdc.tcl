lassign $argv sdc_dir timing_dir
set names [lrange $argv 2 end]
set tolerance 0.1
set required {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_timing_derate
  set_driving_cell set_load set_input_delay set_output_delay set_max_delay set_false_path}
set headlines {setup_SS "setup SS" hold_SS "hold SS" hold_FF "hold FF"}
set failures {}

proc finite {value} {
  expr {[string is double -strict $value] && ![string match -nocase *inf* $value] && abs($value) < 1e29}
}

proc read_figures {file} {
  global failures
  if {![file readable $file]} {
    lappend failures "$file is missing"
    return {}
  }
  set channel [open $file]
  set figures {}
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    if {[lindex $line 0] eq "port" && [llength $line] == 4} {
      dict set figures ports [lindex $line 1] [lrange $line 2 3]
    } elseif {[llength $line] == 2} {
      dict set figures [lindex $line 0] [lindex $line 1]
    } else {
      lappend failures "$file: unread line '$line'"
    }
  }
  close $channel
  return $figures
}

# the written file stands alone
# It must hold every kind of constraint that the project's files use, and a reason above each exception.
proc check_written {file} {
  global failures required
  if {![file readable $file]} {
    lappend failures "$file is missing"
    return
  }
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  if {![string match "#*" [lindex $lines 0]]} {
    lappend failures "$file: no title comment on the first line"
  }
  foreach kind $required {
    if {[lsearch -regexp $lines "^$kind\\M"] < 0} {
      lappend failures "$file: no $kind"
    }
  }
  # a run of exceptions that share a reason carries it once, above the first
  set previous ""
  set continued 0
  set reasoned 0
  foreach line $lines {
    if {!$continued} {
      if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\M} $line]} {
        set reasoned [expr {[string match "#*" $previous] || $reasoned}]
        if {!$reasoned} {
          lappend failures "$file: $line has no reason above it"
        }
      } elseif {![string match "#*" $line]} {
        set reasoned 0
      }
    }
    set continued [expr {[string index $line end] eq "\\"}]
    set previous $line
  }
}

puts [format "%-28s %-9s %12s %12s %11s" "constraint set" figure "project SDC" "written SDC" difference]
foreach name $names {
  check_written $sdc_dir/$name.sdc
  set project [read_figures $timing_dir/$name.project.txt]
  set written [read_figures $timing_dir/$name.written.txt]
  set label $name
  foreach {key text} $headlines {
    set left [expr {[dict exists $project $key] ? [dict get $project $key] : "missing"}]
    set right [expr {[dict exists $written $key] ? [dict get $written $key] : "missing"}]
    if {[finite $left] && [finite $right]} {
      set difference [expr {abs($left - $right)}]
      puts [format "%-28s %-9s %12.3f %12.3f %11.3f" $label $text $left $right $difference]
      if {$difference > $tolerance} {
        lappend failures "$name $text differs by [format %.3f $difference] ps"
      }
    } else {
      puts [format "%-28s %-9s %12s %12s %11s" $label $text $left $right -]
      lappend failures "$name $text is not a figure on both sides ($left, $right)"
    }
    set label ""
  }

  # every port's own slack, so that a changed budget shows where the worst slack does not move
  set project_ports [expr {[dict exists $project ports] ? [dict get $project ports] : {}}]
  set written_ports [expr {[dict exists $written ports] ? [dict get $written ports] : {}}]
  if {![dict size $project_ports] || [lsort [dict keys $project_ports]] ne [lsort [dict keys $written_ports]]} {
    lappend failures "$name: the two sides list different ports"
    puts [format "%-28s %-9s %s" "" ports "not comparable"]
    continue
  }
  set timed 0
  set untimed 0
  set largest 0.0
  set worst_port -
  dict for {port left} $project_ports {
    set right [dict get $written_ports $port]
    foreach side {setup hold} one $left other $right {
      if {[finite $one] && [finite $other]} {
        incr timed
        set difference [expr {abs($one - $other)}]
        if {$difference > $largest} {
          set largest $difference
          set worst_port "$port $side"
        }
        if {$difference > $tolerance} {
          lappend failures "$name $port $side slack differs by [format %.3f $difference] ps ($one, $other)"
        }
      } elseif {![finite $one] && ![finite $other]} {
        incr untimed
      } else {
        lappend failures "$name $port $side is timed on one side only ($one, $other)"
      }
    }
  }
  puts [format "%-28s %-9s %d timed, %d untimed, largest difference %.3f ps (%s)" "" ports $timed $untimed \
    $largest $worst_port]
}

if {[llength $failures]} {
  puts "result: FAIL, [llength $failures] findings"
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  if {[llength $failures] > 20} {
    puts "  and [expr {[llength $failures] - 20}] more"
  }
  exit 1
}
puts "result: pass, every pair within $tolerance ps"
