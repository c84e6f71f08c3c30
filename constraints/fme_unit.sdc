set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "fme_unit.sdc: unknown mode $mode"
}

# speed grade
# GRADE selects the grade: 1125 for 1.125 GHz (888.8 ps) or 1250 for 1.25 GHz (800.0 ps). It sets the main
# period in func mode and the one-period bound on crossings and asynchronous inputs in both modes. The I/O
# budgets are the neighbours' and stay in ps at both grades; ring_clk and the shift clocks do not change.
set grade 1125
if {[info exists ::GRADE]} {
  set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
}
set grade_periods {1125 888.8 1250 800.0}
if {![dict exists $grade_periods $grade]} {
  error "fme_unit.sdc: unknown grade $grade"
}
set grade_period [dict get $grade_periods $grade]

# clocks
if {$mode eq "shift"} {
  set main_period 10000
  set ring_period 10000
} else {
  set main_period $grade_period
  set ring_period 8000
}
create_clock -name clk -period $main_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
set test_level [expr {$mode eq "shift" ? 1 : 0}]
# scan_en is held low in func and high in shift, so each mode times only its own scan mux leg
set_case_analysis $test_level [get_ports scan_en]
# test_mode is high in shift only. It opens the RTL's gate wrappers and bypasses the reset synchronizers, and
# scan_en opens every gate.
set_case_analysis $test_level [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# variation
# SRAMs, and engine views of a typical corner alone (ENGINE_VIEWS=typical), take 10% in place of 5%
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}
if {[info exists ::env(ENGINE_VIEWS)] && $::env(ENGINE_VIEWS) eq "typical"} {
  set_timing_derate -early -cell_delay 0.90 [get_cells {u_engine0 u_engine1 u_engine2 u_engine3}]
  set_timing_derate -late -cell_delay 1.10 [get_cells {u_engine0 u_engine1 u_engine2 u_engine3}]
}

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# window fill
set fill_inputs [get_ports {fill_valid fill_data[*]}]
set fill_outputs [get_ports {fill_credit fill_link_up}]
set_input_delay {*}$main_outside -max 440 $fill_inputs
set_input_delay {*}$main_outside -min 0 $fill_inputs
set_output_delay {*}$main_outside -max 440 $fill_outputs
set_output_delay {*}$main_outside -min 0 $fill_outputs

# jobs
set job_inputs [get_ports {job_valid job_data[*]}]
set job_outputs [get_ports job_ready]
set_input_delay {*}$main_outside -max 360 $job_inputs
set_input_delay {*}$main_outside -min 0 $job_inputs
set_output_delay {*}$main_outside -max 360 $job_outputs
set_output_delay {*}$main_outside -min 0 $job_outputs

# results
set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_input_delay {*}$main_outside -max 400 $result_inputs
set_input_delay {*}$main_outside -min 0 $result_inputs
set_output_delay {*}$main_outside -max 400 $result_outputs
set_output_delay {*}$main_outside -min 0 $result_outputs

# register ring
set_input_delay {*}$ring_outside -max 3600 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_outside -max 3600 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out[*]}]

# scan chains
# chains 7, 15, 23, 31 and 35 shift on ring_clk, the rest on clk
if {$mode eq "shift"} {
  set ring_chains {7 15 23 31 35}
  for {set chain 0} {$chain < 36} {incr chain} {
    set outside [expr {$chain in $ring_chains ? $ring_outside : $main_outside}]
    set_input_delay {*}$outside -max 4000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 4000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  }
} else {
  # the tester leaves the scan ports alone in func, so they are bounded like asynchronous ports
  set_max_delay -ignore_clock_latency $grade_period -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay -ignore_clock_latency $grade_period -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# resets
# rst_n and ring_rst_n are asynchronous and enter through two-flop synchronizers (test mode bypasses them),
# so one main period of the grade bounds each path and a hold check has no meaning
set_max_delay -ignore_clock_latency $grade_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock domain crossings
# clk and ring_clk are asynchronous and every crossing ends in a synchronizer or a handshake register,
# so one main period of the grade bounds the data path and a hold check has no meaning. The spine has no crossing
# from ring_clk to clk, so that direction is left out.
set_max_delay -ignore_clock_latency $grade_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
