# the change's paths: setup at the slow corner and hold at the fast corner into the register that it feeds
switch $::env(ECO_LEVEL) {
  fme_engine {
    source flow/engine/settings.tcl
    set lib_corners {SS FF}
    source flow/common/libraries.tcl
    set register {u_ring_node.u_hop.ring_out[1]}
  }
  fme_unit {
    source flow/top/settings.tcl
    source flow/top/libraries.tcl
    read_lef $engine_lef
    source flow/top/corners.tcl
    set register {u_ring.u_hop.ring_out[0]}
  }
  default {
    error "eco paths: unknown level $::env(ECO_LEVEL)"
  }
}
read_db $::env(ECO_DB)
set SIGNOFF_MODE func
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $::env(ECO_SPEF)

set block [ord::get_db_block]
set found [lmap inst [$block getInsts] {
  expr {[string first "$register\$" [string map {\\ {}} [$inst getName]]] == 0 ? $inst : [continue]}
}]
if {[llength $found] != 1} {
  error "eco paths: [llength $found] registers match $register"
}
set pin [sta::find_pin "[[lindex $found 0] getName]/D"]
if {$pin eq "NULL" || $pin eq ""} {
  error "eco paths: no D pin on $register"
}
# worst paths from anywhere (the old D cone takes the ring input) and from registers (the new logic)
set out [open $::env(ECO_PATHS) w]
foreach {delay corner} {max slow min fast} {
  foreach {from sources} [list any {} registers [list -from [all_registers]]] {
    set path [lindex [find_timing_paths {*}$sources -to $pin -path_delay $delay -corner $corner] 0]
    if {$path eq ""} {
      error "eco paths: no $delay path from $from to $register"
    }
    set text [format "eco paths: %s at %s, from %s: slack %.1f ps, %s to %s/D" \
      [expr {$delay eq "max" ? "setup" : "hold"}] $corner $from [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] $register]
    puts $out $text
    puts $text
  }
}
close $out
foreach {delay corner} {max slow min fast} {
  report_checks -from [all_registers] -to $pin -path_delay $delay -corner $corner -digits 1 >> $::env(ECO_PATHS)
}
