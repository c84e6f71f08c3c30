# scan chains by clock gate and leaf
# Each chain keeps its flops and its length, but its flops are taken gate by gate and, under each gate, leaf by
# leaf, so that a scan hop leaves a gate's tree only once per gate and a leaf only once per leaf. A hop between
# two gates' trees sees the derate on all of both subtrees, which took most of the engine's scan hold buffers.
# Gates and leaves follow the mean position of their flops in the placed chain, and each leaf keeps the placed
# order, so the chain stays short. A synchronizer's two stages stay together.
proc leaf_source {net} {
  while 1 {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc restitch_by_leaf {block chain_path out_path sync_pattern} {
  set chains {}
  set input [open $chain_path]
  gets $input
  while {[gets $input line] >= 0} {
    if {[llength $line] != 5} {
      error "unparsed chain line: $line"
    }
    lassign $line index position name clock
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "chain $index holds $name, which the layout does not"
    }
    dict lappend chains $index [list $inst $clock]
  }
  close $input
  if {![dict size $chains]} {
    error "no chains in $chain_path"
  }

  set output [open $out_path w]
  puts $output "chain position flop clock inverted"
  set crossings_before 0
  set crossings_after 0
  set gates_before 0
  set gates_after 0
  dict for {index members} $chains {
    # units and their leaves
    set units {}
    set position 0
    foreach entry $members {
      lassign $entry inst clock
      set leaf [[$inst findITerm CLK] getNet]
      set previous_unit [lindex $units end]
      if {[llength $previous_unit] && [regexp $sync_pattern [[lindex $previous_unit 2 end 0] getName]]} {
        lset units end 2 [concat [lindex $previous_unit 2] [list $entry]]
      } else {
        lappend units [list $leaf $position [list $entry]]
      }
      incr position
    }
    set leaf_sum {}
    set leaf_count {}
    set gate_sum {}
    set gate_count {}
    set source_of {}
    foreach unit $units {
      lassign $unit leaf position
      if {![dict exists $source_of $leaf]} {
        dict set source_of $leaf [leaf_source $leaf]
      }
      set source [dict get $source_of $leaf]
      dict incr leaf_count $leaf
      dict set leaf_sum $leaf [expr {[dict exists $leaf_sum $leaf] ? [dict get $leaf_sum $leaf] + $position : $position}]
      dict incr gate_count $source
      dict set gate_sum $source [expr {[dict exists $gate_sum $source] ? [dict get $gate_sum $source] + $position : $position}]
    }
    set keyed {}
    foreach unit $units {
      lassign $unit leaf position unit_members
      set source [dict get $source_of $leaf]
      lappend keyed [list [expr {double([dict get $gate_sum $source]) / [dict get $gate_count $source]}] \
        [expr {double([dict get $leaf_sum $leaf]) / [dict get $leaf_count $leaf]}] $position $unit_members]
    }
    set ordered {}
    foreach unit [lsort -real -index 0 [lsort -real -index 1 [lsort -integer -index 2 $keyed]]] {
      lappend ordered {*}[lindex $unit 3]
    }
    if {[llength $ordered] != [llength $members]} {
      error "chain $index lost flops in the new order"
    }

    # hop counts across leaves and gates
    foreach list [list $members $ordered] counter {crossings_before crossings_after} gate_counter {gates_before gates_after} {
      set last ""
      set last_source ""
      foreach entry $list {
        set leaf [[[lindex $entry 0] findITerm CLK] getNet]
        set source [leaf_source $leaf]
        if {$last ne "" && $leaf ne $last} {
          incr $counter
        }
        if {$last_source ne "" && $source ne $last_source} {
          incr $gate_counter
        }
        set last $leaf
        set last_source $source
      }
    }

    # new hops
    set first [lindex $members 0 0]
    set chain_start [[$first findITerm SI] getNet]
    set driver [$block findInst scan_out_driver_$index]
    if {$driver eq "NULL"} {
      error "chain $index has no scan_out driver"
    }
    set out_pin [$driver findITerm A]
    foreach entry $members {
      [[lindex $entry 0] findITerm SI] disconnect
    }
    set previous $chain_start
    set position 0
    foreach entry $ordered {
      lassign $entry inst clock
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $output [format "%d %d %s %s %d" $index $position [$inst getName] $clock [expr {($position + 1) % 2}]]
      incr position
    }
    $out_pin disconnect
    $out_pin connect $previous
  }
  close $output

  # buffers left without loads by the old hops
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match {BUF*} $master] && ![string match {INV*} $master]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set found 1
      }
    }
  }
  puts "scan restitch: $removed buffers without loads removed"
  puts "scan restitch: $crossings_before hops between clock leaves before, $crossings_after after"
  puts "scan restitch: $gates_before hops between clock gates' trees before, $gates_after after"
}
