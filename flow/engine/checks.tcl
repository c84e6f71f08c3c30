source flow/engine/settings.tcl
source flow/common/libraries.tcl
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set mode $::env(SIGNOFF_MODE)
set failures {}

# constraints that match nothing
utl::teeStringBegin
read_sdc $sdc_file
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "sdc: $line"
  }
}

# unconstrained endpoints and other gaps
utl::teeStringBegin
check_setup -verbose
set messages [string trim [utl::teeStringEnd]]
foreach line [split $messages "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "setup: $line"
  }
}

# macros inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [expr {round(0.001 * $dbu)}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: [$macro getName] is [$macro getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: [$macro getName] leaves the core"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: [$macro getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < [$macro getName]} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "macro: [$macro getName] overlaps [$other getName]"
    }
  }
}

# legal placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# supplies
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend failures "supply: [$inst getName]/[[$pin getMTerm] getName] is not on $wanted"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

set report [open $build_dir/reports/checks_$mode.rpt w]
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
puts $report "checks in $mode: [llength $failures] failures"
close $report
if {[llength $failures]} {
  error "[llength $failures] checks failed in $mode"
}
