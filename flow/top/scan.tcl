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
connect_gate_test_enable $block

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

global_connect

write_db $build_dir/1_scan.odb
