# spare cell groups
# Each group holds the gates that a later change can wire in metal alone, a clock gate of its own with its enable
# tied high and one scan flop behind it, so the flop is clocked in reset and balanced like any gated register.
# Names are spare_<group>_<cell>; the spare report reads the groups back by these names.
set spare_logic {
  nand2_a NAND2x1_ASAP7_75t_L nand2_b NAND2x1_ASAP7_75t_L nor2_a NOR2x1_ASAP7_75t_L nor2_b NOR2x1_ASAP7_75t_L
  inv_a INVx1_ASAP7_75t_L inv_b INVx1_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L buf BUFx2_ASAP7_75t_L
}
set spare_ties {tie_lo TIELOx1_ASAP7_75t_L tie_hi TIEHIx1_ASAP7_75t_L}
set spare_gate ICGx4_ASAP7_75t_L
set spare_flop SDFHx1_ASAP7_75t_L

# row segments at one height, in dbu
proc spare_row_spans {block y} {
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return [lsort -integer -index 0 $spans]
}

# the standard-cell area as row segments
proc spare_segments {block} {
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $segments
}

# keep-outs: macros with their halo and clearance, and a band along every core edge that holds pins
proc spare_keepouts {block clearance pin_clearance} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set edges {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      set box [$pin getBBox]
      if {[$box xMax] >= [$die xMax]} { dict set edges east 1 }
      if {[$box xMin] <= [$die xMin]} { dict set edges west 1 }
      if {[$box yMax] >= [$die yMax]} { dict set edges north 1 }
      if {[$box yMin] <= [$die yMin]} { dict set edges south 1 }
    }
  }
  set huge 100000000
  dict for {edge on} $edges {
    switch $edge {
      east {lappend boxes [list [expr {[$core xMax] - $pin_clearance}] -$huge $huge $huge]}
      west {lappend boxes [list -$huge -$huge [expr {[$core xMin] + $pin_clearance}] $huge]}
      north {lappend boxes [list -$huge [expr {[$core yMax] - $pin_clearance}] $huge $huge]}
      south {lappend boxes [list -$huge -$huge $huge [expr {[$core yMin] + $pin_clearance}]]}
    }
  }
  return $boxes
}

proc spare_blocked {x y keepouts} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# a free place for a group near x, y: on a row, inside its segment by the clearance, off every keep-out
proc spare_free {block x y clearance keepouts} {
  foreach span [spare_row_spans $block $y] {
    lassign $span x0 x1
    if {$x >= $x0 + $clearance && $x <= $x1 - $clearance && ![spare_blocked $x $y $keepouts]} {
      return 1
    }
  }
  return 0
}

# grid
# The core is cut into rows of groups at about the pitch. On each such row, every free stretch of the standard-cell
# rows gets as many groups as it takes pitches, at the centres of equal parts, so a narrow channel gets one group
# on its centre line and the spine two columns either side of its centre. Spots that the grid leaves further than
# the design reach from any group then get a group of their own, worst spot first.
proc spare_grid {block pitch reach clearance pin_clearance} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pitch [expr {round($pitch * $dbu)}]
  set reach [expr {round($reach * $dbu)}]
  set clearance [expr {round($clearance * $dbu)}]
  set pin_clearance [expr {round($pin_clearance * $dbu)}]
  set keepouts [spare_keepouts $block $clearance $pin_clearance]
  set core [$block getCoreArea]
  set height [expr {[$core yMax] - [$core yMin]}]
  set grid_rows [expr {max(1, int(ceil($height / double($pitch))))}]
  set points {}
  for {set row 0} {$row < $grid_rows} {incr row} {
    set y [expr {[$core yMin] + round(($row + 0.5) * $height / double($grid_rows))}]
    set stretches {}
    foreach span [spare_row_spans $block $y] {
      lassign $span x0 x1
      if {[llength $stretches] && [lindex $stretches end 1] == $x0} {
        lset stretches end 1 $x1
      } else {
        lappend stretches [list $x0 $x1]
      }
    }
    foreach stretch $stretches {
      lassign $stretch x0 x1
      set parts [expr {max(1, int(ceil(($x1 - $x0) / double($pitch))))}]
      for {set part 0} {$part < $parts} {incr part} {
        set x [expr {$x0 + round(($part + 0.5) * ($x1 - $x0) / double($parts))}]
        if {[spare_free $block $x $y $clearance $keepouts]} {
          lappend points [list $x $y]
        }
      }
    }
  }

  # fill-in
  set samples {}
  set step [expr {2 * $dbu}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach segment [spare_segments $block] {
    lassign $segment x0 x1 y
    if {($y / $row_height) % 4} continue
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      lappend samples [list $x $y]
    }
  }
  set added 0
  while 1 {
    set worst ""
    foreach sample $samples {
      lassign $sample sx sy
      set nearest ""
      foreach point $points {
        set distance [expr {abs([lindex $point 0] - $sx) + abs([lindex $point 1] - $sy)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $reach && ($worst eq "" || $nearest > [lindex $worst 0])} {
        set worst [list $nearest $sx $sy]
      }
    }
    if {$worst eq ""} break
    lassign $worst distance sx sy
    set uncovered [lmap sample $samples {
      lassign $sample x y
      set far 1
      foreach point $points {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} {
          set far 0
          break
        }
      }
      expr {$far ? $sample : [continue]}
    }]
    set best ""
    foreach candidate $samples {
      lassign $candidate cx cy
      if {abs($cx - $sx) + abs($cy - $sy) > $reach || ![spare_free $block $cx $cy $clearance $keepouts]} continue
      set covered 0
      foreach sample $uncovered {
        if {abs([lindex $sample 0] - $cx) + abs([lindex $sample 1] - $cy) <= $reach} {
          incr covered
        }
      }
      if {$best eq "" || $covered > [lindex $best 0]} {
        set best [list $covered $cx $cy]
      }
    }
    if {$best eq ""} {
      error [format "spares: no free place within %.1f um of %.1f, %.1f" [expr {$reach / double($dbu)}] \
        [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}]]
    }
    lappend points [lrange $best 1 2]
    incr added
  }
  puts "spares: [llength $points] groups, $added of them to fill gaps in the grid"
  return $points
}

# groups
# Cells are set down in two rows around the grid point and legalized with the rest. The combinational cells and
# ties are dont_touch, so that repair neither sizes them nor removes them as unloaded.
proc spare_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

proc create_spare_groups {block points clock_net ring_clock_net scan_enable ring_point} {
  global spare_logic spare_ties spare_gate spare_flop
  set db [ord::get_db]
  set ring_group ""
  set nearest ""
  set index 0
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - [lindex $ring_point 0]) + abs($y - [lindex $ring_point 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set ring_group $index
    }
    incr index
  }
  set made {}
  set index 0
  foreach point $points {
    lassign $point x y
    set prefix [format spare_%02d $index]
    set cells {}
    foreach {name master} [concat $spare_ties $spare_logic] {
      dict set cells $name [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
    }
    dict set cells icg [odb::dbInst_create $block [$db findMaster $spare_gate] ${prefix}_icg]
    dict set cells flop [odb::dbInst_create $block [$db findMaster $spare_flop] ${prefix}_flop]
    if {$index == $ring_group} {
      dict set cells ring_flop [odb::dbInst_create $block [$db findMaster $spare_flop] ${prefix}_ring_flop]
    }

    set low [spare_net $block ${prefix}_low]
    set high [spare_net $block ${prefix}_high]
    [[dict get $cells tie_lo] findITerm L] connect $low
    [[dict get $cells tie_hi] findITerm H] connect $high
    foreach {name master} $spare_logic {
      foreach pin [[dict get $cells $name] getITerms] {
        if {[$pin isInputSignal]} {
          $pin connect $low
        }
      }
    }
    set gate [dict get $cells icg]
    set gated [odb::dbNet_create $block ${prefix}_gclk]
    $gated setSigType CLOCK
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm ENA] connect $high
    [$gate findITerm SE] connect $scan_enable
    [$gate findITerm GCLK] connect $gated
    set flop [dict get $cells flop]
    [$flop findITerm CLK] connect $gated
    [$flop findITerm D] connect $low
    [$flop findITerm SE] connect $scan_enable
    if {[dict exists $cells ring_flop]} {
      set ring_flop [dict get $cells ring_flop]
      [$ring_flop findITerm CLK] connect $ring_clock_net
      [$ring_flop findITerm D] connect $low
      [$ring_flop findITerm SE] connect $scan_enable
    }

    # two rows, left to right from the point
    set site_height [[lindex [$block getRows] 0] getSite]
    set row_height [$site_height getHeight]
    set rows [list [expr {$y - ($y % $row_height)}] [expr {$y - ($y % $row_height) + $row_height}]]
    set total 0
    dict for {name inst} $cells {
      incr total [[$inst getMaster] getWidth]
    }
    set half [expr {$total / 2}]
    set cursor 0
    set row 0
    dict for {name inst} $cells {
      if {$row == 0 && $cursor >= $half} {
        set row 1
        set cursor 0
      }
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {$x - $half / 2 + $cursor}] [lindex $rows $row]
      $inst setPlacementStatus PLACED
      incr cursor $width
    }
    lappend made [list $prefix $cells]
    incr index
  }
  global_connect
  foreach group $made {
    dict for {name inst} [lindex $group 1] {
      if {$name ni {icg flop ring_flop}} {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
  }
  puts "spares: [llength $made] groups created, ring flop in [format spare_%02d $ring_group]"
  return $made
}

# the centre of the registers of one clock, as the place of its ring logic
proc register_centre {block clock} {
  set xs {}
  set ys {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    error "no register on $clock"
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
