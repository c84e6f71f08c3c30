# cell count by threshold flavour, taps and fillers aside
proc report_vt_mix {block file} {
  set counts {L 0 SL 0 R 0}
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      error "[$inst getName] has a master of no known flavour: [$master getName]"
    }
    dict incr counts $flavour
    incr total
  }
  set report [open $file w]
  puts $report "flavour cells share"
  foreach {flavour name} {L LVT SL SLVT R RVT} {
    puts $report [format "%s %d %.1f%%" $name [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
  }
  puts $report "total $total"
  close $report
  puts [format "vt mix: %d cells, SLVT %.1f%%" $total [expr {100.0 * [dict get $counts SL] / $total}]]
  return [expr {double([dict get $counts SL]) / $total}]
}
