set flat_load_only 1
source scripts/flat_timing.tcl

set insertion_max 595.0
set skew_max 100.0

# sinks of clk at both levels: flop and SRAM clock pins
set sinks [all_registers -clock clk -clock_pins]
if {![llength $sinks]} {
  error "clock skew: clk has no register clock pin"
}
set macros 0
foreach pin $sinks {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
    incr macros
  }
}
if {$macros == 0} {
  error "clock skew: no SRAM clock pin among the sinks"
}

# common trunk
# From the clk port the clock is followed through single-load buffers. The output that first drives more than one
# load is the last point common to every sink, and the derate on the path up to it cancels.
set common [get_ports clk]
while {1} {
  set net [get_nets -of_objects $common]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1} break
  set cell [get_cells -of_objects $loads]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] != 1} break
  set common $outputs
}
set common_name [get_full_name $common]

proc level_of {pin} {
  set name [get_full_name $pin]
  foreach engine $::engines {
    if {[string match $engine/* $name]} {
      return $engine
    }
  }
  return spine
}

proc pick {values indices} {
  lmap index $indices { lindex $values $index }
}

# arrivals with the constraints' derates, then nominal
set late {}
set early {}
set slews {}
foreach pin $sinks {
  lappend late [get_property $pin arrival_max_rise]
  lappend early [get_property $pin arrival_min_rise]
  lappend slews [get_property $pin slew_max_rise]
}
set common_late [get_property $common arrival_max_rise]
set common_early [get_property $common arrival_min_rise]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal [lmap pin $sinks { get_property $pin arrival_max_rise }]
foreach value [concat $late $early $nominal $slews $common_late $common_early] {
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    error "clock skew: an arrival or slew cannot be read ($value)"
  }
}

set report [open $::env(FLAT_REPORT) w]
puts $report "mode $::env(FLAT_MODE) corner $corner sinks [llength $sinks] sram_sinks $macros common_point $common_name"
puts $report "level sinks nominal_min_ps nominal_max_ps late_max_ps early_min_ps slew_max_ps"
foreach level [concat $engines spine] {
  set members [lsearch -all -exact [lmap pin $sinks { level_of $pin }] $level]
  if {![llength $members]} {
    error "clock skew: $level has no sink"
  }
  puts $report [format "%s %d %.1f %.1f %.1f %.1f %.1f" $level [llength $members] \
    [tcl::mathfunc::min {*}[pick $nominal $members]] [tcl::mathfunc::max {*}[pick $nominal $members]] \
    [tcl::mathfunc::max {*}[pick $late $members]] [tcl::mathfunc::min {*}[pick $early $members]] \
    [tcl::mathfunc::max {*}[pick $slews $members]]]
}
set insertion [tcl::mathfunc::max {*}$late]
set nominal_skew [expr {[tcl::mathfunc::max {*}$nominal] - [tcl::mathfunc::min {*}$nominal]}]
set derated_skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early] - ($common_late - $common_early)}]
set slew [tcl::mathfunc::max {*}$slews]
puts $report [format "insertion_ps %.1f limit %.1f" $insertion $insertion_max]
puts $report [format "skew_nominal_ps %.1f" $nominal_skew]
puts $report [format "skew_derated_ps %.1f limit %.1f (common to %.1f ps late, %.1f early)" $derated_skew $skew_max $common_late $common_early]

# clock-pin slew, held to a clock-path limit where the constraints set one
set sdc [open constraints/fme_unit.sdc]
set slew_limit ""
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*set_max_transition\s.*-clock_path} $line] && [regexp {\s(\d+(\.\d+)?)\s} "$line " -> value]} {
    set slew_limit $value
  }
}
close $sdc
if {$slew_limit eq ""} {
  puts $report [format "clock_pin_slew_ps %.1f (no clock-path limit in the constraints)" $slew]
} else {
  puts $report [format "clock_pin_slew_ps %.1f limit %s" $slew $slew_limit]
}

set failures {}
if {$insertion > $insertion_max} {
  lappend failures [format "insertion %.1f ps over %.1f" $insertion $insertion_max]
}
if {$derated_skew > $skew_max} {
  lappend failures [format "skew %.1f ps over %.1f" $derated_skew $skew_max]
}
if {$slew_limit ne "" && $slew > $slew_limit} {
  lappend failures [format "clock-pin slew %.1f ps over %s" $slew $slew_limit]
}
puts $report [expr {[llength $failures] ? "result FAIL: [join $failures {, }]" : "result PASS"}]
close $report
if {[llength $failures]} {
  error "clock skew: [join $failures {, }]"
}
puts "clock skew: $::env(FLAT_REPORT)"
