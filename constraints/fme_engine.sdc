# mode selection
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "fme_engine.sdc: unknown mode $mode"
}

# speed grade
# GRADE selects the grade: 1125 for 1.125 GHz (888.8 ps) or 1250 for 1.25 GHz (800.0 ps). It sets the main
# period in func mode, the one-period bound on crossings and asynchronous inputs in both modes, and the link-port
# budget sets below. ring_clk and the shift clocks are the same at both grades.
set grade 1125
if {[info exists ::GRADE]} {
  set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
}
set grade_periods {1125 888.8 1250 800.0}
if {![dict exists $grade_periods $grade]} {
  error "fme_engine.sdc: unknown grade $grade"
}
set main_period [dict get $grade_periods $grade]

# clocks
if {$mode eq "func"} {
  set clk_period $main_period
  set ring_period 8000.0
} else {
  set clk_period 10000.0
  set ring_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins
# scan_en and test_mode are static within a mode, so each mode times exactly one setting of them.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# drive and load
# The partition's timing views are written with port_driving_cell set to an empty string, because the
# driving cell would otherwise be counted into every arc of the view.
set driving_cell BUFx4_ASAP7_75t_R
if {[info exists ::port_driving_cell]} {
  set driving_cell $::port_driving_cell
} elseif {[info exists ::env(PORT_DRIVING_CELL)]} {
  set driving_cell $::env(PORT_DRIVING_CELL)
}
if {$driving_cell ne ""} {
  set_driving_cell -lib_cell $driving_cell -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM models have a typical view only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

# fill, job and result ports
# Budgets count from the mean clock arrival at the engine's registers and give the share of the period that
# lies outside the engine. Each grade has its own sets. The first set of a grade gives each side half of its
# period. A rebudgeted set comes from the flat timing of both levels at that grade: for each port group and
# instance, the spine's share is the latest arrival at an input less the mean clock arrival, and for an output
# the period less the setup uncertainty, the engine's own share and the flat slack. Each group's budget is the
# spine's share plus half of the flat slack, at the instance that needs the most, rounded up to 5 ps, and never
# less than half of the period, which the sign-off limits hold as the floor. Minimum delays stay at 0 ps, a
# bound that holds at every instance. In shift mode every link port gets half of the shift period.
# At 1.125 GHz the rebudgeted set comes from layout unit-07 with engine eng-10 and only the result outputs needed
# more than half of the period. At 1.25 GHz it comes from layout unit-17 with engine eng-20, closed against the
# first set, where the job inputs, res_ready and the result outputs needed more (scripts/rebudget.py).
# BUDGET_SET selects a set of the grade; without it each grade takes the set that its layouts are closed against.
set link_budget_sets {
  1125 {
    first      {fill 444.4 job 444.4 res_ready 444.4 job_ready 444.4 res 444.4}
    rebudgeted {fill 444.4 job 444.4 res_ready 444.4 job_ready 444.4 res 605.0}
  }
  1250 {
    first      {fill 400.0 job 400.0 res_ready 400.0 job_ready 400.0 res 400.0}
    rebudgeted {fill 400.0 job 420.0 res_ready 405.0 job_ready 400.0 res 565.0}
  }
}
set default_budget_sets {1125 rebudgeted 1250 rebudgeted}
set budget_set [dict get $default_budget_sets $grade]
if {[info exists ::BUDGET_SET]} {
  set budget_set $::BUDGET_SET
} elseif {[info exists ::env(BUDGET_SET)]} {
  set budget_set $::env(BUDGET_SET)
}
set grade_sets [dict get $link_budget_sets $grade]
if {![dict exists $grade_sets $budget_set]} {
  error "fme_engine.sdc: grade $grade has no budget set $budget_set"
}
set link_budget [dict get $grade_sets $budget_set]
if {$mode eq "shift"} {
  dict for {group budget} $link_budget {
    dict set link_budget $group [expr {0.5 * $clk_period}]
  }
}
set engine_clock [at_mean_arrival clk]
set link_ports {
  fill      in  {fill_valid fill_data[*]}
  job       in  {job_valid job_data[*]}
  res_ready in  {res_ready}
  job_ready out {job_ready}
  res       out {res_valid res_data[*]}
}
foreach {group direction names} $link_ports {
  set ports [get_ports $names]
  set budget [dict get $link_budget $group]
  if {$direction eq "in"} {
    set_input_delay {*}$engine_clock -max $budget $ports
    set_input_delay {*}$engine_clock -min 0 $ports
  } else {
    set_output_delay {*}$engine_clock -max $budget $ports
    set_output_delay {*}$engine_clock -min 0 $ports
  }
}

# register ring
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 3600 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_clock -max 3600 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out[*]}]

# scan chains
# Chains 0 to 6 shift on clk and chain 7 on ring_clk. Their ports get 40% of the shift period in shift
# mode and 40% of their own clock's period in func mode.
set scan_share 0.4
set clk_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$engine_clock -max [expr {$scan_share * $clk_period}] $clk_scan_ports
set_input_delay {*}$engine_clock -min 0 $clk_scan_ports
set_output_delay {*}$engine_clock -max [expr {$scan_share * $clk_period}] $clk_scan_outputs
set_output_delay {*}$engine_clock -min 0 $clk_scan_outputs
set_input_delay {*}$ring_clock -max [expr {$scan_share * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max [expr {$scan_share * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[7]}]
set_input_delay {*}$engine_clock 0 [get_ports {scan_en test_mode}]

# resets
set_input_delay {*}$engine_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
# rst_n and ring_rst_n are asynchronous and enter two-flop synchronizers, so only their delay is bounded,
# to one main period of the grade, and their hold check is dropped.
set_max_delay $main_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock domain crossings
# clk and ring_clk are asynchronous. Every path between them ends in a synchronizer's first stage or in the
# weight shadow, whose capture a synchronized toggle enables, so the data delay is bounded to one main
# period of the grade and hold is not checked.
set_max_delay $main_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $main_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
