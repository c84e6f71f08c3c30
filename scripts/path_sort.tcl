# failing setup endpoints of a placed or routed layout, sorted by unit and path class
# SORT_LEVEL fme_engine or fme_unit, SORT_DB the database, SORT_REPORT the output, SORT_MARGIN_PS the slack below
# which an endpoint is listed (0 lists the failing ones), SORT_PROPAGATED 1 once the tree is built.
set level $::env(SORT_LEVEL)
if {$level eq "fme_engine"} {
  source flow/engine/settings.tcl
  source flow/common/libraries.tcl
} elseif {$level eq "fme_unit"} {
  source flow/top/settings.tcl
  source flow/common/libraries.tcl
  read_lef $engine_lef
  read_liberty $engine_lib
} else {
  error "path sort: unknown level $level"
}
set margin [expr {[info exists ::env(SORT_MARGIN_PS)] ? $::env(SORT_MARGIN_PS) : 0.0}]
set report_file $::env(SORT_REPORT)

read_db $::env(SORT_DB)
set SIGNOFF_MODE func
if {[info exists ::env(SORT_PROPAGATED)] && $::env(SORT_PROPAGATED) eq "1"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# unit of a pin: the first level of hierarchy below the top, ports apart
proc pin_unit {pin} {
  if {[get_property $pin is_port]} {
    return ports
  }
  set name [get_full_name $pin]
  if {[string first . $name] < 0} {
    return top
  }
  return [lindex [split $name .] 0]
}

# kind of a path's start or end
proc pin_kind {pin side} {
  if {[get_property $pin is_port]} {
    return [expr {$side eq "start" ? "input" : "output"}]
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set port [lindex [split [get_full_name $pin] /] end]
  if {$master in {fakeram7_64x256 fakeregfile_64x64}} {
    return sram
  }
  if {$master eq "fme_engine"} {
    return engine
  }
  if {[string match ICG* $master]} {
    return gate
  }
  return flop
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin]
set table [dict create]
set worst [dict create]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set class "[pin_kind $start start] to [pin_kind $end end]"
  set key [list [pin_unit $end] $class]
  if {![dict exists $table $key]} {
    dict set table $key {0 0.0 1e9}
  }
  lassign [dict get $table $key] count total least
  if {$slack < $least} {
    dict set worst $key [list [get_full_name $start] [get_full_name $end] $slack]
    set least $slack
  }
  dict set table $key [list [incr count] [expr {$total + min($slack, 0.0)}] $least]
}

set report [open $report_file w]
puts $report [format "%-22s %-18s %8s %10s %10s" unit class endpoints worst_ps tns_ps]
foreach row [lsort -real -index 4 [lmap {key value} $table {list {*}$key {*}$value}]] {
  lassign $row unit class count total least
  puts $report [format "%-22s %-18s %8d %10.1f %10.1f" $unit $class $count $least $total]
}
puts $report ""
puts $report "worst path of each unit and class"
foreach {key value} $worst {
  lassign $value start end slack
  puts $report [format "%-22s %-18s %8.1f  %s -> %s" {*}$key $slack $start $end]
}
close $report
puts "path sort: [llength $paths] endpoints below $margin ps in [dict size $table] groups"
