# netlist edits and free sites of a functional ECO on a routed database
# A register is found by its RTL name, which synthesis keeps; gate and net names of the start are never used.

proc eco_register {rtl_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$rtl_name\$" [string map {\\ {}} [$inst getName]]] == 0 && [$inst findITerm D] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $rtl_name"
  }
  return [lindex $found 0]
}

proc eco_output {rtl_name} {
  set net [[[eco_register $rtl_name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: $rtl_name drives no net"
  }
  dict set ::eco_touched [$net getName] $net
  return $net
}

# the register's D input moves to a new net, which the patch gate drives; the old net feeds the gate
proc eco_split_input {rtl_name} {
  set pin [[eco_register $rtl_name] findITerm D]
  set old [$pin getNet]
  set new [odb::dbNet_create $::block "eco_[string map {. _ [ _ ] {}} $rtl_name]"]
  $pin disconnect
  $pin connect $new
  dict set ::eco_touched [$old getName] $old
  return [list $old $new]
}

proc eco_net {name} {
  return [odb::dbNet_create $::block $name]
}

proc eco_gate {name master connections} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name of $master"
  }
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::eco_cells $inst
  return $inst
}

# free sites
# A site is free where a filler stands. The fillers under a new cell are removed, and the final stage fills what
# is left of their run.
proc eco_free_runs {filler_masters} {
  set by_row {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $filler_masters} continue
    lassign [$inst getLocation] x y
    dict lappend by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
  set runs {}
  dict for {y fillers} $by_row {
    set start -1
    set end -1
    set members {}
    foreach filler [lsort -integer -index 0 $fillers] {
      lassign $filler x0 x1 inst
      if {$x0 != $end && $members ne {}} {
        lappend runs [list $y $start $end $members]
        set members {}
      }
      if {$members eq {}} {
        set start $x0
      }
      set end $x1
      lappend members $filler
    }
    lappend runs [list $y $start $end $members]
  }
  set ::eco_runs $runs
  set ::eco_row_orient {}
  foreach row [$::block getRows] {
    lassign [$row getOrigin] x y
    dict set ::eco_row_orient $y [$row getOrient]
  }
  set ::eco_site [[[lindex [$::block getRows] 0] getSite] getWidth]
}

# the centre of the cells that a new cell serves
proc eco_target {cells} {
  set xs {}
  set ys {}
  foreach cell $cells {
    lassign [$cell getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set count [llength $xs]
  return [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}

proc eco_place {inst near} {
  lassign [eco_target $near] target_x target_y
  set width [[$inst getMaster] getWidth]
  set best -1
  set best_cost 0
  set index 0
  foreach run $::eco_runs {
    lassign $run y x0 x1
    if {$x1 - $x0 >= $width} {
      set x [expr {min(max($target_x - $width / 2, $x0), $x1 - $width)}]
      set x [expr {$x0 + (($x - $x0) / $::eco_site) * $::eco_site}]
      set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
        set best_x $x
      }
    }
    incr index
  }
  if {$best < 0} {
    error "eco: no free run for [$inst getName]"
  }
  lassign [lindex $::eco_runs $best] y x0 x1 members
  set left {}
  set right {}
  foreach filler $members {
    lassign $filler f0 f1 filler_inst
    if {$f1 <= $best_x} {
      lappend left $filler
    } elseif {$f0 >= $best_x + $width} {
      lappend right $filler
    } else {
      lappend ::eco_removed [$filler_inst getName]
      odb::dbInst_destroy $filler_inst
    }
  }
  set ::eco_runs [lreplace $::eco_runs $best $best [list $y $x0 $best_x $left] \
    [list $y [expr {$best_x + $width}] $x1 $right]]
  $inst setOrient [dict get $::eco_row_orient $y]
  $inst setLocation $best_x $y
  $inst setPlacementStatus PLACED
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "eco: %s %s at (%.3f, %.3f), %.2f um from its target" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($best_x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($best_cost) / $dbu}]]
}

# incremental routing of the nets whose pins changed
proc eco_route {args} {
  foreach inst $::eco_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::eco_touched [$net getName] $net
      }
    }
  }
  dict for {name net} $::eco_touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $::eco_cells] cells added, [llength $::eco_removed] fillers removed, [dict size $::eco_touched] nets rewired"
  global_route -end_incremental
  detailed_route {*}$args
}

set eco_cells {}
set eco_removed {}
set eco_touched {}
