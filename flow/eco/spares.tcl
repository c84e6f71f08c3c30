# a metal-only change from the spare groups of a routed database
# Registers are found by their RTL name, spare cells by the spare report of the same layout, and the change's
# logic comes mapped onto the spare cell types. No cell is created, removed, sized or moved.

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

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# mapped netlist
# The mapper writes one module of plain cell instances, one pin a line. A bus bit keeps its index in the name.
proc eco_read_cone {file} {
  set in [open $file]
  set text [read $in]
  close $in
  if {[regexp -line {^\s*assign\s} $text]} {
    error "eco: $file has an assignment, which no spare cell can make"
  }
  set gates {}
  set current ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\($} $line -> master name]} {
      set current $name
      dict set gates $name master $master
      dict set gates $name pins {}
    } elseif {$current ne "" && [regexp {^\s*\.([A-Z0-9]+)\((.+)\)[,]?$} $line -> pin net]} {
      dict set gates $current pins $pin [string trim $net]
    } elseif {$current ne "" && [regexp {^\s*\);} $line]} {
      set current ""
    } elseif {$current ne ""} {
      error "eco: unparsed line in $file: $line"
    }
  }
  if {![dict size $gates]} {
    error "eco: no cell in $file"
  }
  return $gates
}

# spare cells of the base layout, from its spare report
# Only complete groups are offered, and each cell is checked against the database: the master that the report
# gives and every input still on the group's low tie.
proc eco_read_spares {report} {
  set in [open $report]
  set spares {}
  set centres {}
  foreach line [split [read $in] "\n"] {
    set fields [split $line " "]
    if {[llength $fields] != 10 || ![string match spare_* [lindex $fields 0]]} continue
    lassign $fields group state x y role name master
    if {$state ne "complete"} continue
    if {$role eq "flop"} {
      set master flop
      set inst [$::block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ni {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L}} {
        error "eco: the spare report names $name as a flop, which the layout does not hold"
      }
      if {[[$inst findITerm D] getNet] ne [[[$::block findInst ${group}_tie_lo] findITerm L] getNet]} {
        error "eco: $name/D is not on the low tie of $group"
      }
      dict set centres $group [list [expr {$x * $::dbu}] [expr {$y * $::dbu}]]
      dict lappend ::eco_free_flops $group $inst
      continue
    }
    if {![dict exists $::spare_logic $role]} continue
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "eco: the spare report names $name of $master, which the layout does not hold"
    }
    set low [[[$::block findInst ${group}_tie_lo] findITerm L] getNet]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne $low} {
        error "eco: $name/[[$pin getMTerm] getName] is not on the low tie of $group"
      }
    }
    dict set centres $group [list [expr {$x * $::dbu}] [expr {$y * $::dbu}]]
    dict lappend spares $master [list $group $inst]
  }
  close $in
  if {![dict size $spares] || ![dict size $::eco_free_flops]} {
    error "eco: no free spare cell or flop in $report"
  }
  set ::eco_group_centres $centres
  return $spares
}

# gates in order from the change's output back to its inputs
proc eco_order {gates} {
  set driven {}
  dict for {name gate} $gates {
    dict for {pin net} [dict get $gate pins] {
      if {$pin eq "Y"} {
        dict set driven $net $name
      }
    }
  }
  set order {}
  set placed {}
  while {[llength $order] < [dict size $gates]} {
    set progress 0
    dict for {name gate} $gates {
      if {[dict exists $placed $name]} continue
      set ready 1
      dict for {pin net} [dict get $gate pins] {
        if {$pin ne "Y" && [dict exists $driven $net] && ![dict exists $placed [dict get $driven $net]]} {
          set ready 0
        }
      }
      if {$ready} {
        lappend order $name
        dict set placed $name 1
        set progress 1
      }
    }
    if {!$progress} {
      error "eco: the mapped logic has a loop"
    }
  }
  return [lreverse $order]
}

# The change's ports are bound to the layout: {qn REGISTER} is the register's output net, {d REGISTER} the net
# that feeds its D input in the base, and {new REGISTER} the register's D input, which moves onto the change's
# output. {spare_qn FLOP} and {spare_d FLOP} are the output net and the D input of a spare flop taken by
# eco_take_flops, {loads REGISTER PREFIX} moves the loads of the register's true output that feed registers under
# PREFIX onto the change's output, and {driver_in REGISTER PIN MASTER} and {driver_new REGISTER PIN MASTER} are
# the net on an input pin of the cell that drives the register's D net and that pin, which moves onto the
# change's output. Each port takes the place of the cells that it joins.
proc eco_bind {bindings} {
  set ports {}
  set ::eco_new_inputs {}
  dict for {port binding} $bindings {
    lassign $binding kind rtl_name prefix
    switch $kind {
      qn {
        set register [eco_register $rtl_name]
        set net [[$register findITerm QN] getNet]
        dict set ::eco_branch [$net getName] [list $register QN]
        set point [eco_centre $register]
      }
      d {
        set register [eco_register $rtl_name]
        set net [[$register findITerm D] getNet]
        set driver ""
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
          }
        }
        if {$driver eq ""} {
          error "eco: the D net of $rtl_name has no driver"
        }
        dict set ::eco_full [$net getName] 1
        set point [eco_centre $driver]
      }
      new {
        set register [eco_register $rtl_name]
        dict set ::eco_full [[[$register findITerm D] getNet] getName] 1
        set net [odb::dbNet_create $::block "eco_[string map {. _ [ _ ] {}} $rtl_name]_d"]
        dict set ::eco_new_inputs $port [$register findITerm D]
        dict set ::eco_full [$net getName] 1
        set point [eco_centre $register]
      }
      driver_in {
        set iterm [eco_driver_pin $rtl_name $prefix [lindex $binding 3]]
        set net [$iterm getNet]
        dict set ::eco_full [$net getName] 1
        set point [eco_centre [$iterm getInst]]
      }
      driver_new {
        set iterm [eco_driver_pin $rtl_name $prefix [lindex $binding 3]]
        set net [odb::dbNet_create $::block "eco_[string map {. _ [ _ ] {}} $rtl_name]_$prefix"]
        dict set ::eco_new_inputs $port $iterm
        dict set ::eco_full [$net getName] 1
        set point [eco_centre [$iterm getInst]]
      }
      spare_qn {
        set flop [dict get $::eco_flops $rtl_name]
        set net [[$flop findITerm QN] getNet]
        dict set ::eco_branch [$net getName] [list $flop QN]
        set point [eco_centre $flop]
      }
      spare_d {
        set flop [dict get $::eco_flops $rtl_name]
        set net [odb::dbNet_create $::block "eco_${rtl_name}_d"]
        dict set ::eco_new_inputs $port [$flop findITerm D]
        dict set ::eco_full [$net getName] 1
        set point [eco_centre $flop]
      }
      loads {
        set net [odb::dbNet_create $::block "eco_$port"]
        set sinks [eco_true_loads $rtl_name $prefix]
        foreach sink $sinks {
          dict lappend ::eco_moved_loads $port $sink
          dict set ::eco_full [[$sink getNet] getName] 1
        }
        dict set ::eco_full [$net getName] 1
        set point [eco_mean [lmap sink $sinks {eco_centre [$sink getInst]}]]
      }
      default {
        error "eco: unknown binding $kind for $port"
      }
    }
    if {$net eq "NULL"} {
      error "eco: $rtl_name has no net for $port"
    }
    dict set ports $port [list $net $point]
  }
  return $ports
}

# an input pin of the cell that drives a register's D net, which must be of the master given
proc eco_driver_pin {rtl_name pin master} {
  set net [[[eco_register $rtl_name] findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {![info exists driver] || [[$driver getMaster] getName] ne $master} {
    error "eco: the D net of $rtl_name is not driven by a $master"
  }
  set iterm [$driver findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$driver getName] has no connected pin $pin"
  }
  return $iterm
}

proc eco_mean {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# whether a pin's cone reaches a register under the prefix, through at most depth combinational cells
proc eco_reaches {iterm prefix depth} {
  set front [list [$iterm getInst]]
  set seen {}
  for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
    set next {}
    foreach inst $front {
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      if {[$inst findITerm CLK] ne "NULL"} {
        if {[string match "$prefix*" [string map {\\ {}} [$inst getName]]]} {
          return 1
        }
        continue
      }
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend next [$load getInst]
          }
        }
      }
    }
    set front $next
  }
  return 0
}

# The register's output is its QN, inverted once for its true loads. Those of the inverters' loads whose cone
# reaches a register under the prefix are returned; a load of that kind on the QN net itself fails the stage.
proc eco_true_loads {rtl_name prefix} {
  eco_true_loads_of [eco_register $rtl_name] $prefix
}

proc eco_true_loads_of {register prefix} {
  set rtl_name [$register getName]
  set sinks {}
  foreach pin [[[$register findITerm QN] getNet] getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[[$inst getMaster] getName] ni {INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L}} {
      if {[$inst findITerm CLK] eq "NULL" && [eco_reaches $pin $prefix 12]} {
        error "eco: [$inst getName] takes $rtl_name inverted into $prefix"
      }
      continue
    }
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && [eco_reaches $load $prefix 12]} {
        lappend sinks $load
      }
    }
  }
  if {![llength $sinks]} {
    error "eco: no load of $rtl_name reaches $prefix"
  }
  return $sinks
}

# The loads of a register's QN net whose cone reaches a register under the prefix move onto a net of the change,
# which keeps its wiring and gains them as a branch. The register's QN net is wired anew.
proc eco_move_qn_loads {rtl_name prefix net} {
  set register [eco_register $rtl_name]
  set old [[$register findITerm QN] getNet]
  set moved 0
  foreach pin [$old getITerms] {
    if {![$pin isInputSignal] || [[$pin getInst] findITerm CLK] ne "NULL" || ![eco_reaches $pin $prefix 12]} continue
    $pin disconnect
    $pin connect $net
    dict lappend ::eco_branch_sinks [$net getName] [list [[$pin getInst] getName] [[$pin getMTerm] getName]]
    puts "eco: [[$pin getInst] getName]/[[$pin getMTerm] getName] moves from $rtl_name to [$net getName]"
    incr moved
  }
  if {!$moved} {
    error "eco: no load of $rtl_name reaches $prefix"
  }
  dict set ::eco_full [$old getName] 1
}

# Spare flops are taken in the order given, each from the group nearest to the mean of its points: registers by
# RTL name, flops taken before it, or {loads REGISTER PREFIX}. The reach limit holds as for the gates.
proc eco_take_flops {flops reach_um} {
  set reach [expr {$reach_um * $::dbu}]
  foreach {name points} $flops {
    set centres {}
    foreach point $points {
      if {[lindex $point 0] eq "loads"} {
        foreach sink [eco_true_loads {*}[lrange $point 1 end]] {
          lappend centres [eco_centre [$sink getInst]]
        }
      } elseif {[dict exists $::eco_flops $point]} {
        lappend centres [eco_centre [dict get $::eco_flops $point]]
      } else {
        lappend centres [eco_centre [eco_register $point]]
      }
    }
    lassign [eco_mean $centres] target_x target_y
    set best ""
    dict for {group insts} $::eco_free_flops {
      if {![llength $insts]} continue
      lassign [dict get $::eco_group_centres $group] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $group
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > $reach} {
      error "eco: no free spare flop for $name within reach"
    }
    set flop [lindex [dict get $::eco_free_flops $best] 0]
    dict set ::eco_free_flops $best [lrange [dict get $::eco_free_flops $best] 1 end]
    dict set ::eco_flops $name $flop
    dict set ::eco_groups_used $best 1
    dict set ::eco_full [[[$flop findITerm D] getNet] getName] 1
    puts [format "eco: flop %s %s from %s in %s, %.1f um from its logic" $name [[$flop getMaster] getName] \
      [$flop getName] $best [expr {$best_distance / $::dbu}]]
  }
}

# spare choice and wiring
# Each gate takes the nearest complete group that still has a free cell of its type, counting the cells that
# this change has already taken, within the reach limit of the logic that it joins: the registers and old
# driver that its nets reach, and the spare cells already chosen for its nets. Gates are chosen from the
# output back, so the gate that drives the register stands nearest to it.
proc eco_apply {gates bindings spares reach_um prefix} {
  set ports [eco_bind $bindings]
  set nets {}
  dict for {port entry} $ports {
    dict set nets $port [lindex $entry 0]
  }
  set points {}
  dict for {port entry} $ports {
    dict lappend points $port [lindex $entry 1]
  }
  set chosen {}
  set reach [expr {$reach_um * $::dbu}]
  foreach name [eco_order $gates] {
    set gate [dict get $gates $name]
    set master [dict get $gate master]
    set xs {}
    set ys {}
    dict for {pin net} [dict get $gate pins] {
      if {[dict exists $points $net]} {
        foreach point [dict get $points $net] {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
    }
    if {![llength $xs]} {
      error "eco: $name joins no placed logic"
    }
    set target_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set target_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best ""
    set best_distance 0
    set index 0
    foreach candidate [expr {[dict exists $spares $master] ? [dict get $spares $master] : {}}] {
      lassign $candidate group inst
      lassign [dict get $::eco_group_centres $group] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best eq ""} {
      error "eco: no free $master for $name"
    }
    lassign [lindex [dict get $spares $master] $best] group inst
    if {$best_distance > $reach} {
      error [format "eco: the nearest free %s for %s is in %s, %.1f um from its logic" $master $name $group \
        [expr {$best_distance / $::dbu}]]
    }
    dict set spares $master [lreplace [dict get $spares $master] $best $best]
    dict set ::eco_groups_used $group 1
    lassign [eco_centre $inst] cell_x cell_y

    # spares are dont_touch against the repairs of the base flow
    $inst setDoNotTouch 0
    dict for {pin net_name} [dict get $gate pins] {
      if {![dict exists $nets $net_name]} {
        dict set nets $net_name [odb::dbNet_create $::block "${prefix}_[string trim $net_name _]"]
        dict set ::eco_full [[dict get $nets $net_name] getName] 1
      }
      set net [dict get $nets $net_name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
      }
      if {[$iterm isInputSignal]} {
        set tie [$iterm getNet]
        dict set ::eco_full [$tie getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict lappend points $net_name [list $cell_x $cell_y]
      if {[dict exists $::eco_branch [$net getName]]} {
        dict lappend ::eco_branch_sinks [$net getName] [list [$inst getName] $pin]
      }
    }
    $inst setDoNotTouch 1
    lappend chosen [list $name $master [$inst getName] $group [expr {$best_distance / $::dbu}]]
    puts [format "eco: %s %s from %s in %s, %.1f um from its logic" $name $master [$inst getName] $group \
      [expr {$best_distance / $::dbu}]]
  }

  # the registers' D inputs and the moved loads go onto the change's outputs
  dict for {port iterm} $::eco_new_inputs {
    set inst [$iterm getInst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect [dict get $nets $port]
    $inst setDoNotTouch $touch
  }
  dict for {port sinks} $::eco_moved_loads {
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect [dict get $nets $port]
    }
  }
  return $chosen
}

# the patched database for routing
# Nets that were rewired lose their wires and are routed anew. A net that only gains inputs keeps its wiring,
# and only a branch to the new inputs is routed; the route list names its driver as the branch's start.
proc eco_write {def_file list_file} {
  set out [open $list_file w]
  dict for {name value} $::eco_full {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $out "full $name"
  }
  dict for {name start} $::eco_branch {
    if {![dict exists $::eco_branch_sinks $name] || [dict exists $::eco_full $name]} continue
    lassign $start register pin
    set sinks [join [lmap sink [dict get $::eco_branch_sinks $name] {join $sink /}] " "]
    puts $out "branch $name [$register getName]/$pin $sinks"
  }
  close $out
  write_def $def_file
}

set eco_full {}
set eco_flops {}
set eco_free_flops {}
set eco_moved_loads {}
set eco_branch {}
set eco_branch_sinks {}
set eco_groups_used {}

# a spare gate stands within this wire distance (x plus y) of the logic that it joins
set eco_reach_um [expr {[info exists ::env(ECO_REACH_UM)] ? $::env(ECO_REACH_UM) : 30.0}]
