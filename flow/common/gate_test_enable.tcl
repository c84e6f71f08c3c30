# test enable of inferred clock gates
# Synthesis ties the SE pin of the gates that it infers low. Each such gate takes scan_en, so that every register
# is clocked in shift. The RTL's gate wrapper also opens under test_mode, and the RTL models that, but an inferred
# gate has no counterpart in the RTL: on test_mode it would load registers that the RTL holds, as in a reset taken
# in test mode.
proc connect_gate_test_enable {block} {
  set enable [$block findNet scan_en]
  if {$enable eq "NULL"} {
    error "no scan_en net"
  }
  set tied {}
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
    }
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
  puts "clock gates: [llength $tied] inferred gates take scan_en as their test enable"
  return [llength $tied]
}
