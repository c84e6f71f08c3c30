# routing of a metal-only change in a session of its own
# Every net that the change leaves alone becomes special, its wiring fixed as special wires, so the router can
# neither move it nor reroute it. The change's nets are routed on the layers that it may use, and their wiring
# is then spliced into the patched DEF.
switch $::env(ECO_LEVEL) {
  fme_engine {
    source flow/engine/settings.tcl
    source flow/common/lefs.tcl
  }
  fme_unit {
    source flow/top/settings.tcl
    source flow/common/lefs.tcl
    read_lef $engine_lef
  }
  default {
    error "eco route: unknown level $::env(ECO_LEVEL)"
  }
}
set_thread_count $::env(ECO_THREADS)
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

# the change's nets
set full {}
set branch {}
set in [open $::env(ECO_ROUTE_LIST)]
foreach line [split [read $in] "\n"] {
  if {$line eq ""} continue
  set fields [split $line " "]
  switch [lindex $fields 0] {
    full {dict set full [lindex $fields 1] 1}
    branch {dict set branch [lindex $fields 1] [lrange $fields 2 end]}
    default {error "eco route: unparsed line $line"}
  }
}
close $in

proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net FIXED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# held nets
set held 0
set shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $full $name] || [dict exists $branch $name]} continue
  incr shapes [hold_wire $net]
  $net setSpecial
  incr held
}
puts "eco route: $held nets held with $shapes shapes"

# A net that gains inputs keeps its wiring as fixed shapes of its own. In this session only the new inputs and
# the driver stay connected, so the router adds a branch from the driver and leaves the rest. Other old pins can
# be shut in by the fixed wiring that reaches them, where the router finds no access point. The
# other old pins are cut off for the session alone, so the router marks them against the fixed wiring that
# reaches them; the splice connects them again.
set cut_pins {}
dict for {name pins} $branch {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  hold_wire $net
  set sinks {}
  foreach pin [lrange $pins 1 end] {
    set slash [string last / $pin]
    dict set sinks [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end] 1
  }
  set first [lindex $pins 0]
  set slash [string last / $first]
  set start [[$block findInst [string range $first 0 [expr {$slash - 1}]]] findITerm [string range $first [expr {$slash + 1}] end]]
  set old [lmap iterm [$net getITerms] {
    expr {[dict exists $sinks [[$iterm getInst] getName] [[$iterm getMTerm] getName]] ? [continue] : [list $iterm]}
  }]
  foreach entry $old {
    set iterm [lindex $entry 0]
    if {$iterm ne $start} {
      dict set cut_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
      $iterm disconnect
    }
  }
  puts "eco route: branch of $name from [[$start getInst] getName]/[[$start getMTerm] getName]"
}

set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
lassign [split $::env(ECO_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(ECO_DRC) -verbose 1

# router markers
# A marker whose sources are all branch nets and their cut pins lies between wiring and pins that the base
# layout joined and the splice joins again. Any other marker fails the stage.
set in [open $::env(ECO_DRC)]
set markers 0
set cut_markers 0
set real {}
set sources {}
foreach line [split [read $in] "\n"] {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    incr markers
    set current $type
  } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    set cut 1
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.*)$} $source -> net_name]} {
        if {![dict exists $branch $net_name]} {
          set cut 0
        }
      } elseif {[regexp {^iterm:(.*)$} $source -> pin]} {
        if {![dict exists $cut_pins $pin]} {
          set cut 0
        }
      } else {
        set cut 0
      }
    }
    if {$cut} {
      incr cut_markers
    } else {
      lappend real "$current: $sources"
    }
  }
}
close $in
puts "eco route: $markers router markers, $cut_markers of them between branch wiring and its own cut pins"
if {[llength $real]} {
  puts [join $real "\n"]
  error "eco route: [llength $real] router markers on the change's wiring"
}
write_def $::env(ECO_ROUTED_DEF)
