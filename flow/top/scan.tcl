source flow/top/settings.tcl
source flow/top/libraries.tcl
read_lef $engine_lef
read_corner_libraries SS
read_liberty $engine_lib
set_thread_count $threads
read_db $build_dir/1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# odb swaps no masters whose pins differ, so each DFFHQN is rebuilt as the SDFH of the same drive and flavour
# under its own name. SI stays open until the chains are stitched after placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

source flow/common/gate_test_enable.tcl
connect_gate_test_enable $block *u_icg OR2x2_ASAP7_75t_L

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match {SDFH*} [$master getName]] \
    && ![string match {ICG*} [$master getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "[llength $plain] registers have no scan flop, [lindex $plain 0] first"
}
puts "scan flops: $swapped"

# reset bypass gates
# Synthesis builds the test-mode bypass ahead of each reset controller's request_d1 as an OA222, (s | a) & (~s | b)
# & (a | b), whose third term is redundant. It leaves a path from the raw reset to request_d1 which case analysis
# on test_mode cannot cut, so the gate is rebuilt as the OA22 of its first two terms once s and ~s are confirmed.
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}
proc inverts {net other} {
  set gate [driver_of $net]
  return [expr {$gate ne "" && [string match {INV*} [[$gate getMaster] getName]] && [[$gate findITerm A] getNet] eq $other}]
}
foreach inst [$block getInsts] {
  if {![regexp {^u_reset_\w+\.request_d1\$} [$inst getName]]} continue
  set gate [driver_of [[$inst findITerm D] getNet]]
  if {$gate eq "" || ![regexp {^OA222x\d+_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] -> vt]} continue
  set nets {}
  foreach pin {A1 A2 B1 B2 C1 C2 Y} {
    dict set nets $pin [[$gate findITerm $pin] getNet]
  }
  set third [list [dict get $nets C1] [dict get $nets C2]]
  set a_select [lsearch -all -inline -exact -not [list [dict get $nets A1] [dict get $nets A2]] [lindex $third 0]]
  set b_select [lsearch -all -inline -exact -not [list [dict get $nets B1] [dict get $nets B2]] [lindex $third 1]]
  if {[llength $a_select] != 1 || [llength $b_select] != 1} {
    set a_select [lsearch -all -inline -exact -not [list [dict get $nets A1] [dict get $nets A2]] [lindex $third 1]]
    set b_select [lsearch -all -inline -exact -not [list [dict get $nets B1] [dict get $nets B2]] [lindex $third 0]]
  }
  if {[llength $a_select] != 1 || [llength $b_select] != 1
    || !([inverts [lindex $a_select 0] [lindex $b_select 0]] || [inverts [lindex $b_select 0] [lindex $a_select 0]])} {
    error "[$gate getName] ahead of [$inst getName] is no select with a redundant third term"
  }
  set name [$gate getName]
  odb::dbInst_destroy $gate
  set gate [odb::dbInst_create $block [$db findMaster OA22x2_ASAP7_75t_$vt] $name]
  foreach pin {A1 A2 B1 B2 Y} {
    [$gate findITerm $pin] connect [dict get $nets $pin]
  }
  puts "reset bypass: $name ahead of [$inst getName] rebuilt as OA22"
}
global_connect

write_db $build_dir/1_scan.odb
