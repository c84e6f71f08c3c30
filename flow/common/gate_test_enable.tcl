# test enable of inferred clock gates
# Synthesis ties the SE pin of the gates that it infers low. Each such gate takes the test enable that the RTL's
# gate wrapper gets (scan_en or test_mode), so that every register is clocked in shift. Where no wrapper gate
# exists, an OR of the two test ports drives a new test_enable net.
proc connect_gate_test_enable {block wrapper_pattern or_master} {
  set tied {}
  set enable ""
  foreach inst [$block getInsts] {
    if {![string match {ICG*} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    set driver ""
    if {$net ne "NULL"} {
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [[[$pin getInst] getMaster] getName]
        }
      }
    }
    if {$net eq "NULL" || [string match {TIELO*} $driver]} {
      lappend tied $inst
    } elseif {$enable eq "" && [string match $wrapper_pattern [$inst getName]]} {
      set enable $net
    }
  }
  if {$enable eq ""} {
    set enable [odb::dbNet_create $block test_enable]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $or_master] test_enable_or]
    [$gate findITerm A] connect [$block findNet scan_en]
    [$gate findITerm B] connect [$block findNet test_mode]
    [$gate findITerm Y] connect $enable
  }
  foreach inst $tied {
    set pin [$inst findITerm SE]
    set old [$pin getNet]
    $pin disconnect
    $pin connect $enable
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  puts "clock gates: [llength $tied] inferred gates take their test enable from [$enable getName]"
  return [llength $tied]
}
