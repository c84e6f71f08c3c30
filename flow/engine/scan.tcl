source flow/engine/settings.tcl
source flow/common/libraries.tcl
source flow/common/vt_mix.tcl
read_db $build_dir/1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# odb refuses to swap masters whose pins differ, so every DFFHQN is rebuilt as the SDFH of the same drive and
# Vt under its own name, with D, CLK and QN on their nets and SE on scan_en. SI stays open until stitching.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $old_master -> drive vt]} {
    continue
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "no scan twin for $old_master"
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

# every register but the clock gates is now a scan flop
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match {SDFH*} [$master getName]] || [string match {ICG*} [$master getName]]} {
    continue
  }
  incr plain
  puts "not scanned: [$inst getName] ([$master getName])"
}
if {$plain} {
  error "$plain registers have no scan flop"
}
puts "scan flops: $swapped"

report_vt_mix $block $build_dir/reports/vt_scan.rpt

write_db $build_dir/2_scan.odb
