source flow/handoff/load.tcl
read_spef $build_dir/6_final.spef

# project constraints of one mode and budget set
# The port budgets stand at the mean clock arrival of the registers, so the tree and its parasitics are in
# place before the constraints are read.
set mode $::env(SIGNOFF_MODE)
set SIGNOFF_MODE $mode
set budget_set [expr {[info exists ::env(BUDGET_SET)] ? $::env(BUDGET_SET) : ""}]
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set output $::env(HANDOFF_SDC)
write_sdc $output.raw
set raw [open $output.raw]
set written [read $raw]
close $raw
file delete $output.raw

# exceptions
# An exception is known by its command, its -setup or -hold and the objects that it names, with patterns
# expanded, so that a line of the project's file and a line that was written match.
set exception_pattern {^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s}

proc exception_key {text} {
  regsub -all {\\\n\s*} $text " " text
  set key [list [lindex [regexp -inline {\S+} $text] 0]]
  foreach flag {-setup -hold} {
    lappend key [regexp -- "\\s$flag\\M" $text]
  }
  foreach option {-from -through -to} {
    set names {}
    if {[regexp -- "\\s$option\\s+(.*)" $text -> rest]} {
      regexp {^(.*?)(\s-(from|through|to|setup|hold|ignore_clock_latency)\M|$)} $rest -> rest
      foreach query [regexp -all -inline {\[get_(?:ports|clocks|pins|cells)\s+(?:\{[^\}]*\}|[^\]\s]+)\]} $rest] {
        set objects [eval [string range $query 1 end-1]]
        if {![llength $objects]} {
          error "hand-off SDC: $query matches nothing"
        }
        if {[string match {*get_clocks*} $query]} {
          lappend names {*}[lmap object $objects { get_name $object }]
        } else {
          lappend names {*}[lmap object $objects { get_full_name $object }]
        }
      }
    }
    lappend key [lsort -unique $names]
  }
  return $key
}

# reasons from the project's file
# The reason of an exception is the comment block above its group of exception lines. The writer merges
# exceptions of equal value, so one written line can take the objects and reasons of several.
set project [open $sdc_file]
set lines [split [read $project] "\n"]
close $project
set exceptions {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {![regexp $exception_pattern $line]} continue
  set above [expr {$index - 1}]
  while {$above >= 0 && [regexp $exception_pattern [lindex $lines $above]]} {
    incr above -1
  }
  set comment {}
  while {$above >= 0 && [regexp {^\s*#\s?(.*)$} [lindex $lines $above] -> text]} {
    set comment [linsert $comment 0 $text]
    incr above -1
  }
  lappend exceptions [exception_key $line] $comment
}

proc exception_reason {key} {
  global exceptions
  set reason {}
  set covered {{} {} {}}
  foreach {source comment} $exceptions {
    if {[lrange $source 0 2] ne [lrange $key 0 2]} continue
    set inside 1
    foreach names [lrange $source 3 5] all [lrange $key 3 5] {
      if {[llength $names] != 0 && [llength $all] == 0 || [llength $names] == 0 && [llength $all] != 0} {
        set inside 0
      }
      foreach name $names {
        if {$name ni $all} {
          set inside 0
        }
      }
    }
    if {!$inside} continue
    if {![llength $comment]} {
      return {}
    }
    set covered [lmap names $covered more [lrange $source 3 5] { lsort -unique [concat $names $more] }]
    foreach text $comment {
      if {$text ni $reason} {
        lappend reason $text
      }
    }
  }
  if {$covered ne [lrange $key 3 5]} {
    return {}
  }
  return $reason
}

# the written file with the reason above each run of exceptions that share it
# The driving cell loses the slow library's name, so that a timer takes it from each corner's own library.
set body {}
set command {}
set last_reason {}
foreach line [split [string trimright $written "\n"] "\n"] {
  regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
  lappend command $line
  if {[string index $line end] eq "\\"} continue
  set text [join $command "\n"]
  set reason {}
  if {[regexp $exception_pattern $text]} {
    set reason [exception_reason [exception_key $text]]
    if {![llength $reason]} {
      error "hand-off SDC: no reason in $sdc_file for [lindex $command 0]"
    }
    if {$reason ne $last_reason} {
      lappend body {*}[lmap text $reason { string cat "# " $text }]
    }
  }
  set last_reason $reason
  lappend body {*}$command
  set command {}
}

# reference pins and the clock arrival at each
set references {}
foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
  dict set references $clock $pin
}
set arrival_lines {}
dict for {clock pin} $references {
  set line "#   $clock at $pin:"
  set times {}
  foreach corner {slow fast} {
    with_output_to_variable report { report_arrival -scene $corner -digits 3 [get_pins $pin] }
    if {![regexp "\\($clock \\^\\) r (\[0-9.]+):(\[0-9.]+)" $report -> early late]} {
      error "hand-off SDC: no arrival of $clock at $pin at the $corner corner"
    }
    lappend times "$corner $early to $late ps"
  }
  lappend arrival_lines "$line [join $times {, }]"
}

# title
set grade_name [dict get {1125 "1.125 GHz" 1250 "1.25 GHz"} $::env(GRADE)]
if {$level eq "fme_unit"} {
  set title "hand-off set: fme_unit constraints, mode $mode, $grade_name grade"
} elseif {$budget_set eq "rebudgeted"} {
  set title "hand-off set: fme_engine constraints, mode $mode, $grade_name grade, rebudgeted link budgets"
} else {
  set title "fme_engine constraints, mode $mode, $grade_name grade, first link budgets, kept beside the rebudgeted hand-off set"
}
set header [list "# $title" "# written from $sdc_file on the final database of $level with its extracted parasitics"]
if {$level eq "fme_engine" && $mode eq "shift"} {
  lappend header "# In shift mode every link port has half of the shift period in both budget sets."
}
if {[llength $arrival_lines]} {
  lappend header "# Port delays with -reference_pin count from the clock's arrival at that register clock pin, the" \
    "# register nearest to the mean clock arrival of the level at both corners. The arrivals there, early to late:" \
    {*}$arrival_lines
}
lappend header "# times in ps and capacitances in fF, the units of the cell libraries" "set_units -time ps -capacitance fF"

set file [open $output w]
puts $file [join [concat $header $body] "\n"]
close $file
puts "hand-off SDC: $output, [dict size $references] reference pins"
