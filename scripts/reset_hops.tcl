# The two asynchronous hops of the rst_n minimum, measured in the flat top at SS (Specification, section Minimum
# lengths). After the fall of rst_n, bit 1 of an engine's STATUS is set at the latest 4 clk and 3 ring_clk cycles
# later, counted in clock edges alone; the grade's minimum length of rst_n leaves a margin above that. This
# script adds what the edges leave out, for each engine instance:
#   hop 1  the rst_n pin of the top to the first flop of the instance's u_reset_main synchronizer: data arrival
#          and the flop's setup window (library setup time and the constraints' setup uncertainty)
#   clk skew  the latest clk arrival at weights_valid less the earliest at that first flop, since edge 4 is
#          counted on the first flop's edges and taken at weights_valid
#   hop 2  weights_valid (clk) to the first flop of u_sync_loaded (ring_clk): clock-to-output, wire and the
#          flop's setup window as for hop 1, from the clock pin
#   ring skew  the latest ring_clk arrival at any ring_clk register of the instance less the earliest at that
#          first flop, since the read that must see bit 1 is taken on the node's own edges
# Their sum must not exceed the margin. Each hop's path is the one that the constraints bound by one period; its
# required time gives the library setup time, and the check of such a bound leaves the clock uncertainty out, so the
# setup uncertainty of the constraints is added to each window. The script fails on a sum over the margin, a
# missing flop, path or uncertainty, or a figure that cannot be read.
set flat_load_only 1
source scripts/flat_timing.tcl

if {$::env(FLAT_MODE) ne "func" || $::env(FLAT_CORNER) ne "SS"} {
  error "reset hops: run in func mode at SS (given $::env(FLAT_MODE) $::env(FLAT_CORNER))"
}
foreach name {grade_period ring_period} {
  if {![info exists $name]} {
    error "reset hops: the constraints set no $name"
  }
}

# the minimum length of rst_n in clk cycles at each grade (Specification, section Minimum lengths);
# HOPS_RST_CYCLES replaces it only for the check's own negative test
set minimum_cycles {1125 32 1250 36}
if {[info exists ::env(HOPS_RST_CYCLES)] && $::env(HOPS_RST_CYCLES) ne ""} {
  set cycles $::env(HOPS_RST_CYCLES)
} elseif {[dict exists $minimum_cycles $GRADE]} {
  set cycles [dict get $minimum_cycles $GRADE]
} else {
  error "reset hops: no minimum length for grade $GRADE"
}
set edges_ps [expr {4 * $grade_period + 3 * $ring_period}]

# the setup uncertainty that the constraints give every clock
set sdc_file [open $flat_sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) \[all_clocks\]$} $sdc_text -> uncertainty]} {
  error "reset hops: no setup uncertainty for all clocks in $flat_sdc"
}
set margin_ps [expr {$cycles * $grade_period - $edges_ps}]

proc checked {value what} {
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    error "reset hops: $what cannot be read ($value)"
  }
  return $value
}

# the one register of the flat design whose full name matches the pattern
proc register {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    error "reset hops: [llength $found] registers match $pattern, not 1"
  }
  return [lindex $found 0]
}

proc pin_of {cell port} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_name $pin] eq $port} {
      return $pin
    }
  }
  error "reset hops: [get_full_name $cell] has no pin $port"
}

# the worst path from the start to the end pin: its data arrival and the window (the bound less the required time,
# which is the library setup time, and the uncertainty)
proc hop {from to what} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "reset hops: no timed path for $what"
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set last [lindex $points end]
  set arrival [checked [get_property $last arrival] "$what arrival"]
  set required [checked [get_property $last required] "$what required time"]
  set slack [checked [get_property $path slack] "$what slack"]
  set setup [expr {$::grade_period - $required}]
  set window [expr {$setup + $::uncertainty}]
  # the path must be checked against the one-period bound with clock latency ignored
  if {$setup < 0 || $setup > 0.25 * $::grade_period || abs($required - $arrival - $slack) > 0.5} {
    error [format "reset hops: %s is not checked against the bound of %.1f ps (required %.1f, arrival %.1f)" \
      $what $::grade_period $required $arrival]
  }
  return [list $arrival $window]
}

proc clock_arrival {pin which what} {
  return [checked [get_property $pin arrival_${which}_rise] "$what clock arrival"]
}

set report [open $::env(FLAT_REPORT) w]
puts $report [format "mode func corner SS grade %s rst_n_cycles %d period_ps %.1f ring_period_ps %.1f" $GRADE $cycles \
  $grade_period $ring_period]
puts $report [format "edges_ps %.1f (4 clk + 3 ring_clk) margin_ps %.1f setup_uncertainty_ps %.1f" $edges_ps \
  $margin_ps $uncertainty]
puts $report "level hop1_arrival_ps hop1_window_ps clk_skew_ps hop2_arrival_ps hop2_window_ps ring_skew_ps sum_ps left_ps"

# the spine's controller takes rst_n too, but bit 1 is an engine's, so its hop is given alone
set spine_first [register u_reset_main.u_sync.stage1*]
lassign [hop [get_ports rst_n] [pin_of $spine_first D] "spine hop 1"] arrival window
puts $report [format "spine %.1f %.1f - - - - - -" $arrival $window]

set worst ""
foreach engine $engines {
  set first [register $engine/u_reset_main.u_sync.stage1*]
  set valid [register $engine/u_ring_node.weights_valid*]
  set loaded [register $engine/u_ring_node.u_sync_loaded.stage1*]
  lassign [hop [get_ports rst_n] [pin_of $first D] "$engine hop 1"] arrival1 window1
  lassign [hop [pin_of $valid CLK] [pin_of $loaded D] "$engine hop 2"] arrival2 window2
  set clk_skew [expr {[clock_arrival [pin_of $valid CLK] max "$engine weights_valid"] \
    - [clock_arrival [pin_of $first CLK] min "$engine first reset flop"]}]
  set ring_late ""
  foreach pin [all_registers -clock [get_clocks ring_clk] -clock_pins] {
    if {![string match $engine/* [get_full_name $pin]]} continue
    set late [clock_arrival $pin max "$engine ring register"]
    if {$ring_late eq "" || $late > $ring_late} {
      set ring_late $late
    }
  }
  if {$ring_late eq ""} {
    error "reset hops: $engine has no register on ring_clk"
  }
  set ring_skew [expr {$ring_late - [clock_arrival [pin_of $loaded CLK] min "$engine u_sync_loaded"]}]
  set sum [expr {$arrival1 + $window1 + $clk_skew + $arrival2 + $window2 + $ring_skew}]
  set left [expr {$margin_ps - $sum}]
  puts $report [format "%s %.1f %.1f %.1f %.1f %.1f %.1f %.1f %.1f" $engine $arrival1 $window1 $clk_skew $arrival2 \
    $window2 $ring_skew $sum $left]
  if {$worst eq "" || $left < [lindex $worst 1]} {
    set worst [list $engine $left $sum]
  }
}
lassign $worst engine left sum
puts $report [format "worst %s sum_ps %.1f left_ps %.1f" $engine $sum $left]
close $report
puts "reset hops: $::env(FLAT_REPORT)"
if {$left < 0} {
  error [format "reset hops: %s needs %.1f ps above the edges, %.1f ps over the margin of %.1f ps at %d cycles" \
    $engine $sum [expr {-$left}] $margin_ps $cycles]
}
