# the area of a metal-only change: used spare cells in one colour, the rerouted nets in another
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
    error "eco picture: unknown level $::env(ECO_LEVEL)"
  }
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set cells {}
set in [open $::env(ECO_SPARES_LIST)]
foreach line [split [read $in] "\n"] {
  if {[regexp {^eco: .* from (\S+) in } $line -> name]} {
    lappend cells $name
  }
}
close $in
# rewired nets are drawn whole, and the view takes in their pins; a net that only gained inputs is drawn whole
# too, but the view takes in only its driver and new inputs
set nets {}
set view_pins {}
set in [open $::env(ECO_ROUTE_LIST)]
foreach line [split [read $in] "\n"] {
  set fields [split $line " "]
  if {[llength $fields] < 2} continue
  set net [$block findNet [lindex $fields 1]]
  lappend nets [lindex $fields 1]
  if {[lindex $fields 0] eq "full"} {
    lappend view_pins {*}[$net getITerms]
  } else {
    foreach pin [lrange $fields 2 end] {
      set slash [string last / $pin]
      lappend view_pins [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm \
        [string range $pin [expr {$slash + 1}] end]]
    }
  }
}
close $in
if {![llength $cells] || ![llength $nets]} {
  error "eco picture: no used cell or no rerouted net listed"
}

set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
foreach iterm $view_pins {
  set box [[$iterm getInst] getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {3 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {$value / double($dbu)}
}]

proc draw {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::cells {
    select -type Inst -name $name -highlight 0
  }
  foreach name $::nets {
    select -type Net -name $name -highlight 1
  }
  save_image -area $::area -width 1200 $::env(ECO_PNG)
}
gui::show draw false
