set platform_dir $::env(PLATFORM_DIR)
set vt_flavours {LVT SLVT}
set macro_masters {fakeram7_64x256 fakeregfile_64x64}
set engines {u_engine0 u_engine1 u_engine2 u_engine3}

# inputs
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_ENGINE_NETLIST FLAT_ENGINE_SPEF FLAT_MODE FLAT_CORNER FLAT_GRADE FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_ENGINE_NETLIST FLAT_ENGINE_SPEF} {
  if {![file readable $::env($name)]} {
    error "flat timing: $name names no readable file ($::env($name))"
  }
}
set corner $::env(FLAT_CORNER)
if {$corner ni {SS FF}} {
  error "flat timing: corner $corner is neither SS nor FF"
}

# both levels, linked with the hierarchy kept so that the engine pins can be named
source flow/top/libraries.tcl
read_corner_libraries $corner
set_thread_count [expr {[info exists ::env(UNIT_THREADS)] ? $::env(UNIT_THREADS) : 4}]
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier fme_unit

set SIGNOFF_MODE $::env(FLAT_MODE)
set GRADE $::env(FLAT_GRADE)
set clock_tree_built 1
# the top's constraints; FLAT_SDC names a changed copy only for the check's own negative test
set flat_sdc constraints/fme_unit.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set flat_sdc $::env(FLAT_SDC)
}
if {![file readable $flat_sdc]} {
  error "flat timing: no readable constraints file $flat_sdc"
}
read_sdc $flat_sdc
if {![info exists grade_period]} {
  error "flat timing: the constraints set no grade period"
}

# the engine's own crossing from ring_clk to clk, which the spine lacks, is bounded as the engine's constraints do
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# parasitics of each level, the engine's once for each copy
read_spef $::env(FLAT_TOP_SPEF)
foreach engine $engines {
  read_spef -path $engine $::env(FLAT_ENGINE_SPEF)
}
# a net without parasitics is allowed only where nothing loads it (unused SRAM and adder outputs)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {(\d+)\s+unannotated} $annotation -> unannotated]} {
  error "flat timing: the parasitic annotation report cannot be read"
}
set loaded_unannotated 0
foreach line [split $annotation "\n"] {
  set name [lindex $line 0]
  if {![string match */* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded_unannotated
    puts "not annotated: $name"
  }
}
if {$loaded_unannotated} {
  error "flat timing: $loaded_unannotated loaded nets have no parasitics"
}

if {[info exists flat_load_only]} {
  return
}

proc checked {value what} {
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    error "flat timing: $what cannot be read ($value)"
  }
  return $value
}

# every setup and hold slack that the report gives must be 0 or more; once the report is written the script
# fails if any is negative, and names each such figure
set negative {}
proc slack_figure {value what} {
  set value [checked $value $what]
  if {$value < 0} {
    lappend ::negative [format "%s %.1f ps" $what $value]
  }
  return $value
}

# worst slack of the paths through a set of pins
proc through_slack {pins delay what} {
  set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "flat timing: no timed path for $what"
  }
  set worst 1e30
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return [slack_figure $worst "$what slack"]
}

# register endpoints by level
set endpoints {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set level spine
  foreach engine $engines {
    if {[string match $engine/* $name]} {
      set level $engine
    }
  }
  dict lappend endpoints $level $pin
}

set report [open $::env(FLAT_REPORT) w]
puts $report "mode $::env(FLAT_MODE) corner $corner grade $GRADE unannotated_nets $unannotated"
puts $report "level setup_ps hold_ps port_in_setup_ps port_in_hold_ps port_out_setup_ps port_out_hold_ps clk_late_ps clk_early_ps"
set arrivals {}
foreach level [concat $engines spine] {
  if {![dict exists $endpoints $level]} {
    error "flat timing: $level has no register endpoint"
  }
  set setup 1e30
  set hold 1e30
  foreach pin [dict get $endpoints $level] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  set line [format "%s %.1f %.1f" $level [slack_figure $setup "$level setup"] [slack_figure $hold "$level hold"]]
  if {$level eq "spine"} {
    puts $report "$line - - - - - -"
    continue
  }
  set inputs {}
  set outputs {}
  foreach pin [get_pins $level/*] {
    set port [get_name $pin]
    if {$port in {clk ring_clk}} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  foreach pins [list $inputs $outputs] side {in out} {
    foreach delay {max min} {
      append line [format " %.1f" [through_slack $pins $delay "$level $side $delay"]]
    }
  }
  set late [checked [get_property [get_pins $level/clk] arrival_max_rise] "$level clk late arrival"]
  set early [checked [get_property [get_pins $level/clk] arrival_min_rise] "$level clk early arrival"]
  dict set arrivals $level [list $late $early]
  puts $report [format "%s %.1f %.1f" $line $late $early]
}
# the top's own ports, against the budgets of the top's constraints
set top_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] in {clk ring_clk scan_en test_mode}} continue
  lappend top_inputs $port
}
set line "top_ports - -"
foreach ports [list $top_inputs [all_outputs]] side {in out} {
  foreach delay {max min} {
    append line [format " %.1f" [through_slack $ports $delay "top $side $delay"]]
  }
}
puts $report "$line - -"

# the engine's link ports as its constraints budget them
# For each instance and port group: the mean clock arrival at the instance's rising-edge registers (the reference
# of the engine's budgets), and at the group's worst pin the latest data arrival less that mean and the slack.
# An input's figure is the share of the period that the spine takes; an output's is the share that the engine
# takes. The rebudget reads them from the functional run at SS.
set link_groups {
  fill in {fill_valid fill_data[*]}
  job in {job_valid job_data[*]}
  res_ready in {res_ready}
  job_ready out {job_ready}
  res out {res_valid res_data[*]}
}
set registers {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
  set name [get_full_name $pin]
  foreach engine $engines {
    if {[string match $engine/* $name]} {
      dict lappend registers $engine $pin
    }
  }
}
puts $report "link instance group direction mean_clk_ps arrival_less_mean_ps slack_ps worst_pin"
foreach engine $engines {
  if {![dict exists $registers $engine]} {
    error "flat timing: $engine has no register on clk"
  }
  set sum 0.0
  set count 0
  foreach pin [dict get $registers $engine] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set sum [expr {$sum + ([checked $late "$engine clock arrival"] + [checked $early "$engine clock arrival"]) / 2.0}]
    incr count
  }
  set mean [expr {$sum / $count}]
  foreach {group direction patterns} $link_groups {
    set worst ""
    foreach pattern $patterns {
      foreach pin [get_pins $engine/$pattern] {
        # a pin that nothing inside or outside times (an unused bit) has no slack
        set slack [get_property $pin slack_max]
        if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set arrival [expr {max([checked [get_property $pin arrival_max_rise] "arrival"], \
            [checked [get_property $pin arrival_max_fall] "arrival"])}]
          set worst [list $slack $arrival [get_full_name $pin]]
        }
      }
    }
    if {$worst eq ""} {
      error "flat timing: $engine has no timed pin in group $group"
    }
    lassign $worst slack arrival name
    slack_figure $slack "link $engine $group slack"
    puts $report [format "link %s %s %s %.1f %.1f %.1f %s" $engine $group $direction $mean \
      [expr {$arrival - $mean}] $slack $name]
  }
}

set late [lmap {level times} $arrivals { lindex $times 0 }]
set early [lmap {level times} $arrivals { lindex $times 1 }]
puts $report [format "clk_pin_spread_ps late %.1f early %.1f" \
  [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
  [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
close $report
puts "flat timing: $::env(FLAT_REPORT)"
if {[llength $negative]} {
  foreach figure $negative {
    puts "flat timing: negative slack: $figure"
  }
  error "flat timing: [llength $negative] negative slack figures, first: [lindex $negative 0]"
}
