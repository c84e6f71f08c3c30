# the change's paths: setup at the slow corner and hold at the fast corner through the new logic
# ECO_DB is the stepped database, or release 3.0's for the paths that the change replaces (ECO_BASE=1).
# ECO_SPEF gives the parasitics; without it they are estimated from placement, as before routing.
switch $::env(ECO_LEVEL) {
  fme_engine {
    source flow/engine/settings.tcl
    set lib_corners {SS FF}
    source flow/common/libraries.tcl
  }
  fme_unit {
    source flow/top/settings.tcl
    source flow/top/libraries.tcl
    read_lef $engine_lef
    source flow/top/corners.tcl
  }
  default {
    error "eco paths: unknown level $::env(ECO_LEVEL)"
  }
}
source flow/eco/spares.tcl
if {[string match *.def $::env(ECO_DB)]} {
  read_def $::env(ECO_DB)
} else {
  read_db $::env(ECO_DB)
}
set block [ord::get_db_block]
set SIGNOFF_MODE func
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$::env(ECO_SPEF) ne ""} {
  read_spef $::env(ECO_SPEF)
  set parasitics "routed"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set base [expr {[info exists ::env(ECO_BASE)] && $::env(ECO_BASE)}]

proc pin_of {inst pin} {
  set found [sta::find_pin "[$inst getName]/$pin"]
  if {$found eq "NULL" || $found eq ""} {
    error "eco paths: no pin $pin on [$inst getName]"
  }
  return $found
}

set out [open $::env(ECO_PATHS) w]
proc line {text} {
  puts $::out "eco paths: $text"
  puts "eco paths: $text"
}

# one worst path, or a failure where there is none
proc worst {label delay corner args} {
  set path [lindex [find_timing_paths {*}$args -path_delay $delay -corner $corner] 0]
  if {$path eq ""} {
    error "eco paths: no $delay path for $label"
  }
  line [format "%s, %s at %s (%s): slack %.1f ps, %s to %s" $label [expr {$delay eq "max" ? "setup" : "hold"}] \
    $corner $::parasitics [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  report_checks {*}$args -path_delay $delay -corner $corner -digits 1 >> $::env(ECO_PATHS).full
}

file delete $::env(ECO_PATHS).full
line "clk period [get_property [get_clocks clk] period] ps"
switch $::env(ECO_LEVEL) {
  fme_engine {
    # the round start, from weights_valid in release 3.0 and from the job gate in 3.1
    if {$base} {
      set sinks [eco_true_loads u_ring_node.weights_valid u_sequencer.]
      set source [eco_register u_ring_node.weights_valid]
    } else {
      set source [[lindex [lmap iterm [[$block findNet eco_job_gate_d] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }] 0] getInst]
      set sinks [eco_true_loads_of $source u_sequencer.]
    }
    set through [lmap iterm $sinks {pin_of [$iterm getInst] [[$iterm getMTerm] getName]}]
    worst "round start from [$source getName]" max slow -from [pin_of $source CLK] -through $through
    if {!$base} {
      # hold into each flop that the change feeds, the synchronizer's hop among them
      # The first stage takes the ring domain's reset, which the constraints bound by one clk period and do
      # not time for hold.
      foreach {net delays} {eco_stage1_d {max} eco_stage2_d {min max} eco_job_gate_d {min max} eco_u_ring_node_weights_valid_d {min max}} {
        foreach iterm [[$block findNet $net] getITerms] {
          if {[$iterm isInputSignal]} {
            set flop [$iterm getInst]
            line [format "%s clock arrival at FF: %.1f ps" [$flop getName] \
              [get_property [pin_of $flop CLK] arrival_min_rise]]
            foreach delay $delays {
              worst "$net into [$flop getName]" $delay [expr {$delay eq "max" ? "slow" : "fast"}] -to [pin_of $flop D]
            }
          }
        }
      }
    }
  }
  fme_unit {
    set register [eco_register {u_ring.u_hop.ring_out[2]}]
    worst "ring_out\[2\]" max slow -from [all_registers] -to [pin_of $register D]
    worst "ring_out\[2\]" min fast -from [all_registers] -to [pin_of $register D]
  }
}
close $out
