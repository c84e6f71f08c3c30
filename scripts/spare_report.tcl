proc argument {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "spare report: $name is not set"
  }
  return $default
}
set level [argument SPARE_LEVEL fme_engine]
# a layout after a metal-only change: its used cells are marked, and the reach is given for the groups left
# complete without the bar, which holds for the base layout
set eco_layout [expr {[info exists ::env(SPARE_ECO)] && $::env(SPARE_ECO) eq "1"}]
set layout [argument SPARE_LAYOUT]
set report_file [argument SPARE_REPORT /dev/stdout]
set reach_limit [format %g [argument SPARE_REACH_UM 30]]
set trial_file [argument SPARE_TRIAL none]
set removed_file [argument SPARE_REMOVE none]
foreach file [list $layout $trial_file] {
  if {$file ne "none" && ![file exists $file]} {
    error "spare report: no file $file"
  }
}
if {[file normalize $removed_file] eq [file normalize $layout]} {
  error "spare report: the copy without a group would overwrite $layout"
}

# design
switch $level {
  fme_engine {
    source flow/engine/settings.tcl
    source flow/common/libraries.tcl
  }
  fme_unit {
    source flow/top/settings.tcl
    source flow/top/libraries.tcl
    read_lef $engine_lef
    read_corner_libraries SS
  }
  default {
    error "spare report: unknown level $level"
  }
}
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source flow/common/spares.tcl

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# buffer or inverter, from the timing library
set cell_kinds {}
proc cell_kind {master} {
  global cell_kinds
  set name [$master getName]
  if {![dict exists $cell_kinds $name]} {
    set kind other
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {![$master isBlock] && $cell ne ""} {
      if {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      }
    }
    dict set cell_kinds $name $kind
  }
  return [dict get $cell_kinds $name]
}

# source of a pin's signal
# Buffers and inverters that the tree, repair or scan stitching put on a net are passed, counting inversions. The
# result is {port NAME inversions TERM}, {pin INST/PIN inversions ITERM} or {none "" inversions ""}.
proc signal_source {pin} {
  set inversions 0
  set net [$pin getNet]
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} {
      return [list none "" $inversions ""]
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] in {INPUT INOUT}} {
        return [list port [$term getName] $inversions $term]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list none "" $inversions ""]
    }
    set inst [$driver getInst]
    set kind [cell_kind [$inst getMaster]]
    if {$kind eq "other"} {
      return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $inversions $driver]
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  error "spare report: no end to the buffer chain behind [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc describe {source} {
  lassign $source kind name inversions
  if {$kind eq "none"} {
    return "undriven"
  }
  set text [expr {$kind eq "port" ? "port $name" : $name}]
  if {$inversions % 2} {
    append text " inverted"
  }
  return "driven from $text"
}

set faults {}
proc fault {group text} {
  dict lappend ::faults $group $text
}

proc expect_source {group inst pin_name kind name} {
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL"} {
    fault $group "[$inst getName] has no pin $pin_name"
    return
  }
  set source [signal_source $pin]
  lassign $source found_kind found_name inversions
  if {$found_kind ne $kind || $found_name ne $name || $inversions % 2} {
    fault $group "[$inst getName]/$pin_name is [describe $source], not from [expr {$kind eq "port" ? "port $name" : $name}]"
  }
}

proc has_load {pin} {
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  set net [$pin getNet]
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      return 1
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

# a spare gate that a change has wired in: an input off its group's low tie or a load on its output
proc spare_used {inst tie_net} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne $tie_net} {
      return 1
    }
    if {[$pin isOutputSignal] && [has_load $pin]} {
      return 1
    }
  }
  return 0
}

# scan chain hop: driven from a register output or a port, and passing its output on
proc expect_chain {group inst} {
  set source [signal_source [$inst findITerm SI]]
  lassign $source kind name inversions object
  if {$kind eq "none" || ($kind eq "pin" && ![[[$object getInst] getMaster] isSequential])} {
    fault $group "[$inst getName]/SI is [describe $source], not on a scan chain"
  }
  if {![has_load [$inst findITerm QN]]} {
    fault $group "[$inst getName]/QN drives no scan input"
  }
}

# The tree builder and repair may size the clock gate and the flops, which a metal-only change uses all the same,
# so these match on the cell's function (ICG, SDFH) at any drive strength or threshold voltage.
proc cell_family {master} {
  if {![regexp {^([A-Z0-9]+)x[0-9p]+[A-Z]*_ASAP7_75t_[A-Z]+$} $master -> family]} {
    return $master
  }
  return $family
}

# cells of a group, as the placement stage creates them
set expected [dict create]
foreach {role master} [concat $spare_ties $spare_logic [list icg $spare_gate flop $spare_flop ring_flop $spare_flop]] {
  dict set expected $role $master
}
set roles [dict keys $expected]
set required [lsearch -all -inline -not -exact $roles ring_flop]
set failures {}
set used {}

# groups by name
set groups {}
set unparsed {}
set spare_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^(spare_[0-9]+)_(.+)$} $name -> group role] || ![dict exists $expected $role]} {
    lappend unparsed $name
    continue
  }
  dict set groups $group $role $inst
  incr spare_cells
}
if {[llength $unparsed]} {
  lappend failures "unparsed spare names: [join $unparsed {, }]"
}
set group_names [lsort -dictionary [dict keys $groups]]
if {![llength $group_names]} {
  lappend failures "no spare group in $layout"
}

# completeness
foreach group $group_names {
  set cells [dict get $groups $group]
  foreach role $required {
    if {![dict exists $cells $role]} {
      fault $group "no $role"
    }
  }
  dict for {role inst} $cells {
    set master [[$inst getMaster] getName]
    set wanted [dict get $expected $role]
    if {$master ne $wanted && ($role ni {icg flop ring_flop} || [cell_family $master] ne [cell_family $wanted])} {
      fault $group "$role is $master, not $wanted"
    }
  }
  set low ${group}_tie_lo/L
  set high ${group}_tie_hi/H

  foreach {role master} $spare_logic {
    if {![dict exists $cells $role]} continue
    set inst [dict get $cells $role]
    set tie [$block findInst ${group}_tie_lo]
    if {$eco_layout && $tie ne "NULL" && [spare_used $inst [[$tie findITerm L] getNet]]} {
      dict set used $group $role 1
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        expect_source $group $inst [[$pin getMTerm] getName] pin $low
      } elseif {[$pin isOutputSignal] && [has_load $pin]} {
        fault $group "[$inst getName]/[[$pin getMTerm] getName] is connected"
      }
    }
  }

  if {[dict exists $cells icg]} {
    set gate [dict get $cells icg]
    expect_source $group $gate CLK port clk
    expect_source $group $gate ENA pin $high
    expect_source $group $gate SE port scan_en
  }
  # a flop that a change has taken keeps its clock gate and its place on the chain, and only its D leaves the tie
  if {[dict exists $cells flop]} {
    set flop [dict get $cells flop]
    set tie [$block findInst ${group}_tie_lo]
    expect_source $group $flop CLK pin ${group}_icg/GCLK
    if {$eco_layout && $tie ne "NULL" && [[$flop findITerm D] getNet] ne [[$tie findITerm L] getNet]} {
      dict set used $group flop 1
    } else {
      expect_source $group $flop D pin $low
    }
    expect_source $group $flop SE port scan_en
    expect_chain $group $flop
  }
  if {[dict exists $cells ring_flop]} {
    set flop [dict get $cells ring_flop]
    expect_source $group $flop CLK port ring_clk
    expect_source $group $flop D pin $low
    expect_source $group $flop SE port scan_en
    expect_chain $group $flop
  }
}
set ring_groups [lmap group $group_names {expr {[dict exists $groups $group ring_flop] ? $group : [continue]}}]
if {[llength $group_names] && [llength $ring_groups] != 1} {
  lappend failures "ring_clk spare flop in [llength $ring_groups] groups ([join $ring_groups {, }]), not in exactly one"
}
set incomplete [lmap group $group_names {expr {[dict exists $faults $group] ? $group : [continue]}}]
if {[llength $incomplete]} {
  lappend failures "[llength $incomplete] of [llength $group_names] groups incomplete: [join $incomplete {, }]"
}

# group list
set report [open $report_file w]
puts $report "level $level layout $layout"
puts $report "spare cells, one line per cell: group state centre_x centre_y role instance master x y orient\
  (um, x and y at the cell's centre, the group's centre is the mean of its cells' centres)"
set centres {}
foreach group $group_names {
  set cells [dict get $groups $group]
  set xs {}
  set ys {}
  dict for {role inst} $cells {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set state [expr {[dict exists $faults $group] ? "incomplete" : [dict exists $used $group] ? "used" : "complete"}]
  if {$state eq "complete"} {
    lappend centres [list $group $x $y]
  }
  set head [list $group $state [microns $x] [microns $y]]
  foreach role $roles {
    if {[dict exists $cells $role]} {
      set inst [dict get $cells $role]
      lassign [centre $inst] cell_x cell_y
      set line [concat $head [list $role [$inst getName] [[$inst getMaster] getName] [microns $cell_x] \
        [microns $cell_y] [$inst getOrient]]]
      if {[dict exists $used $group $role]} {
        lappend line used
      }
      puts $report [join $line]
    } elseif {$role ne "ring_flop"} {
      puts $report [join [concat $head [list $role - - - - -]]]
    }
  }
}
foreach group $incomplete {
  foreach text [dict get $faults $group] {
    puts $report "fault $group: $text"
  }
}

# registers
# Every sequential cell at this level except the hardened blocks, the clock gates and the spares.
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] || \
    [regexp {^spare_[0-9]+_} [$inst getName]]} {
    continue
  }
  lappend registers [list [string map {\\ {}} [$inst getName]] {*}[centre $inst]]
}
if {![llength $registers]} {
  lappend failures "no register in $layout"
}

# reach
# The nearest and second nearest complete group of every register; the second gives the reach with a group removed.
set reaches {}
foreach register $registers {
  lassign $register name x y
  set first {"" inf}
  set second {"" inf}
  foreach entry $centres {
    lassign $entry group group_x group_y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$distance < [lindex $first 1]} {
      set second $first
      set first [list $group $distance]
    } elseif {$distance < [lindex $second 1]} {
      set second [list $group $distance]
    }
  }
  lappend reaches [list $name {*}$first {*}$second]
}
set limit [expr {$reach_limit * $dbu}]
set worst {"" "" -1}
set over {}
set bin_width 5.0
set bins [expr {int(ceil($reach_limit / $bin_width))}]
set histogram [lrepeat [expr {$bins + 1}] 0]
foreach reach $reaches {
  lassign $reach name group distance
  if {$distance > [lindex $worst 2]} {
    set worst [list $name $group $distance]
  }
  if {$distance > $limit} {
    lappend over $reach
    set bin $bins
  } else {
    set bin [expr {min($bins - 1, int($distance / $dbu / $bin_width))}]
  }
  lset histogram $bin [expr {[lindex $histogram $bin] + 1}]
}
if {[llength $registers] && ![llength $centres]} {
  lappend failures "no complete group to reach"
}

puts $report "registers [llength $registers], reach to the nearest complete group (um, wire distance x plus y)"
for {set bin 0} {$bin < $bins} {incr bin} {
  puts $report [format "reach %g-%g: %d" [expr {$bin * $bin_width}] [expr {min(($bin + 1) * $bin_width, $reach_limit)}] \
    [lindex $histogram $bin]]
}
puts $report [format "reach over %g: %d" $reach_limit [lindex $histogram $bins]]
foreach reach [lsort -real -decreasing -index 2 $over] {
  lassign $reach name group distance
  if {$group eq ""} break
  puts $report [format "far %s %.1f %s" $name [expr {$distance / $dbu}] $group]
}
set worst_text none
if {[lindex $worst 1] ne ""} {
  lassign $worst name group distance
  set worst_text [format "%.1f um (%s to %s)" [expr {$distance / $dbu}] $name $group]
  puts $report "worst register $name at [format %.1f [expr {$distance / $dbu}]] um from $group"
  if {$distance > $limit && !$eco_layout} {
    lappend failures [format "reach %.1f um at %s (nearest %s) over the %g um limit, %d registers beyond it" \
      [expr {$distance / $dbu}] $name $group $reach_limit [llength $over]]
  }
}

# trial of a change
# Each line of the trial file names the register at which a change needs a gate, the gate's function and the
# registers whose outputs it takes, directly or through the other new gates. A function is made of slots, and a
# slot takes the first free cell of one complete group that can do its job with at most an input moved onto a
# tie. Groups are tried nearest to the register first, within the limit, and every cell serves one gate.
set slot_cells {
  INV {inv "" nand2 "with B tied high" nor2 "with B left low" xor2 "with B tied high"}
  NAND2 {nand2 "" aoi22 "with B1 and B2 left low"}
  NOR2 {nor2 "" oai22 "with B1 tied high"}
  AOI21 {aoi22 "with B2 tied high"}
  OAI21 {oai22 "with B2 left low"}
  AOI22 {aoi22 ""}
  OAI22 {oai22 ""}
  XOR2 {xor2 ""}
  BUF {buf ""}
}
set recipes {
  INV {{INV} "INV"}
  BUF {{BUF} "BUF" {INV INV} "two INV"}
  NAND2 {{NAND2} "NAND2"}
  NOR2 {{NOR2} "NOR2"}
  AND2 {{NAND2 INV} "NAND2 then INV" {INV INV NOR2} "INV on each input into NOR2"}
  OR2 {{NOR2 INV} "NOR2 then INV" {INV INV NAND2} "INV on each input into NAND2"}
  XOR2 {{XOR2} "XOR2"}
  XNOR2 {{XOR2 INV} "XOR2 then INV"}
  NAND3 {{NAND2 INV NAND2} "NAND2 and INV, then NAND2 with the third input"}
  AND3 {{NAND2 INV NAND2 INV} "NAND2 and INV, NAND2 with the third input, then INV"}
  NOR3 {{NOR2 INV NOR2} "NOR2 and INV, then NOR2 with the third input"}
  OR3 {{NOR2 INV NOR2 INV} "NOR2 and INV, NOR2 with the third input, then INV"}
  AND4 {{NAND2 NAND2 NOR2} "two NAND2 into NOR2"}
  OR4 {{NOR2 NOR2 NAND2} "two NOR2 into NAND2"}
  AOI21 {{AOI21} "AOI21"}
  AO21 {{AOI21 INV} "AOI21 then INV" {NAND2 INV NAND2} "NAND2, and INV on the third input, into NAND2"}
  OAI21 {{OAI21} "OAI21"}
  OA21 {{OAI21 INV} "OAI21 then INV" {NOR2 INV NOR2} "NOR2, and INV on the third input, into NOR2"}
  AOI22 {{AOI22} "AOI22"}
  AO22 {{AOI22 INV} "AOI22 then INV"}
  OAI22 {{OAI22} "OAI22"}
  OA22 {{OAI22 INV} "OAI22 then INV"}
}

# free cells of one group for a list of slots: {{role note} ...} and the cells left, or nothing
proc fill_slots {slots pool} {
  if {![llength $slots]} {
    return [list {} $pool]
  }
  foreach {kind note} [dict get $::slot_cells [lindex $slots 0]] {
    if {![dict exists $pool $kind] || ![llength [dict get $pool $kind]]} continue
    set left $pool
    dict set left $kind [lrange [dict get $pool $kind] 1 end]
    set result [fill_slots [lrange $slots 1 end] $left]
    if {$result ne ""} {
      lassign $result cells remaining
      return [list [linsert $cells 0 [list [lindex [dict get $pool $kind] 0] $note]] $remaining]
    }
  }
  return ""
}

proc find_register {rtl_name} {
  set found {}
  foreach register $::registers {
    set name [lindex $register 0]
    if {$name eq $rtl_name || [string first "$rtl_name\$" $name] == 0} {
      lappend found $register
    }
  }
  if {[llength $found] != 1} {
    error "spare report: [llength $found] registers match $rtl_name"
  }
  return [lindex $found 0]
}

proc wire {register group_x group_y} {
  lassign $register name x y
  expr {abs($x - $group_x) + abs($y - $group_y)}
}

if {$trial_file ne "none"} {
  set channel [open $trial_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set group_pool {}
  foreach {role master} $spare_logic {
    dict lappend group_pool [regsub {_[ab]$} $role {}] $role
  }
  set free {}
  foreach entry $centres {
    dict set free [lindex $entry 0] $group_pool
  }
  puts $report "trial gates, one line per gate: register function group distance cells (recipe), the farthest input\
    register from that group, and every complete group within $reach_limit um of the register (um, wire distance x plus y\
    to the group's centre)"
  set gates 0
  set made 0
  set used_groups {}
  set farthest 0.0
  set number 0
  foreach line $lines {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields]} continue
    if {[llength $fields] < 2 || ![dict exists $recipes [lindex $fields 1]]} {
      error "spare report: cannot read line $number of $trial_file: $line"
    }
    lassign $fields register function
    set target [find_register $register]
    set inputs [lmap name [lrange $fields 2 end] {find_register $name}]
    incr gates

    set candidates {}
    foreach entry $centres {
      lassign $entry group group_x group_y
      set distance [wire $target $group_x $group_y]
      if {$distance <= $limit} {
        lappend candidates [list $group $distance $group_x $group_y]
      }
    }
    set candidates [lsort -real -index 1 $candidates]
    set choice ""
    foreach candidate $candidates {
      lassign $candidate group distance group_x group_y
      foreach {slots recipe} [dict get $recipes $function] {
        set result [fill_slots $slots [dict get $free $group]]
        if {$result ne ""} {
          lassign $result cells remaining
          dict set free $group $remaining
          set source 0.0
          foreach input $inputs {
            set source [expr {max($source, [wire $input $group_x $group_y])}]
          }
          set choice [list $group $distance $cells $recipe $source]
          break
        }
      }
      if {$choice ne ""} break
    }
    set within [join [lmap candidate $candidates {
      format "%s %.1f" [lindex $candidate 0] [expr {[lindex $candidate 1] / $dbu}]
    }] ", "]
    if {$choice eq ""} {
      set text [format "%s %s none - - (no free set within %g um)" $register $function $reach_limit]
    } else {
      lassign $choice group distance cells recipe source
      incr made
      dict set used_groups $group 1
      set farthest [expr {max($farthest, $distance / $dbu)}]
      set notes [lmap cell $cells {expr {[lindex $cell 1] eq "" ? [continue] : [join $cell]}}]
      set text [format "%s %s %s %.1f %s (%s)" $register $function $group [expr {$distance / $dbu}] \
        [join [lmap cell $cells {lindex $cell 0}] +] [join [concat [list $recipe] $notes] ", "]]
      if {[llength $inputs]} {
        append text [format ", inputs from %.1f um" [expr {$source / $dbu}]]
      }
    }
    puts $report "$text, within $reach_limit um: [expr {$within eq "" ? "none" : $within}]"
    puts "trial: $text"
  }
  set summary [format "trial: %d gates, %d made from spares in %d groups (%s), farthest %.1f um" $gates $made \
    [dict size $used_groups] [expr {[dict size $used_groups] ? [join [dict keys $used_groups] {, }] : "none"}] $farthest]
  puts $report $summary
  puts $summary
  if {!$gates} {
    lappend failures "no gate in $trial_file"
  } elseif {$made < $gates} {
    lappend failures "trial: [expr {$gates - $made}] of $gates gates have no free spare set within $reach_limit um"
  }
}

# verdict
set summary [format "spares: %d groups, %d complete, %d cells, worst reach %s, %d of %d registers over %g um" \
  [llength $group_names] [llength $centres] $spare_cells $worst_text [llength $over] [llength $registers] $reach_limit]
if {$eco_layout} {
  set used_cells [tcl::mathop::+ 0 {*}[lmap group [dict keys $used] {dict size [dict get $used $group]}]]
  append summary [format ", %d cells used in %d groups (%s), reach bar not applied after a change" $used_cells \
    [dict size $used] [join [dict keys $used] {, }]]
}
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "spare report: FAIL $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $report "$summary, $verdict"
close $report
puts "$summary, $verdict"
if {[llength $failures]} {
  error "spare report failed on $layout"
}

# group removal
# For the check's own test, on a layout that has passed: the complete group whose loss leaves a register farthest
# from a group is deleted, with its scan flops bridged in their chains so that only the reach changes, and the
# layout is written to a copy.
if {$removed_file ne "none"} {
  set loss {}
  foreach reach $reaches {
    lassign $reach name group distance other other_distance
    if {![dict exists $loss $group] || $other_distance > [lindex [dict get $loss $group] 0]} {
      dict set loss $group [list $other_distance $name $other]
    }
  }
  set removed ""
  dict for {group entry} $loss {
    if {$removed eq "" || [lindex $entry 0] > [lindex $removed 1]} {
      set removed [list $group {*}$entry]
    }
  }
  lassign $removed group distance name other
  if {$removed eq ""} {
    error "spare report: no complete group to remove"
  }
  if {$distance <= $limit} {
    error [format "spare report: no single group's removal takes a register beyond %g um, at most %.1f um without %s" \
      $reach_limit [expr {$distance / $dbu}] $group]
  }
  set cells [dict get $groups $group]
  foreach role {flop ring_flop} {
    if {![dict exists $cells $role]} continue
    set flop [dict get $cells $role]
    set chain_in [[$flop findITerm SI] getNet]
    set chain_out [[$flop findITerm QN] getNet]
    foreach pin [$chain_out getITerms] {
      if {[[$pin getInst] getName] ne [$flop getName]} {
        $pin disconnect
        $pin connect $chain_in
      }
    }
    foreach term [$chain_out getBTerms] {
      $term disconnect
      $term connect $chain_in
    }
  }
  set nets {}
  dict for {role inst} $cells {
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [string match ${group}_* [[$pin getNet] getName]]} {
        dict set nets [[$pin getNet] getName] 1
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net_name [dict keys $nets] {
    set net [$block findNet $net_name]
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
  }
  write_db $removed_file
  puts [format "spares: removed %s (%d cells), which leaves %s %.1f um from %s, written to %s" $group [dict size $cells] \
    $name [expr {$distance / $dbu}] $other $removed_file]
}
