# scan chains by clock leaf
# Each chain keeps its flops and its length, but its flops are taken leaf by leaf, so that a scan hop crosses
# from one clock leaf to another only once per leaf. A hop between leaves sees the derate on the clock path that
# its flops do not share, which took most of the engine's hold buffers. Leaves follow the mean position of their
# flops in the placed chain, and each leaf keeps the placed order, so the chain stays short. A synchronizer's
# two stages stay together.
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
    foreach unit $units {
      lassign $unit leaf position
      dict incr leaf_count $leaf
      dict set leaf_sum $leaf [expr {[dict exists $leaf_sum $leaf] ? [dict get $leaf_sum $leaf] + $position : $position}]
    }
    set leaf_order {}
    dict for {leaf count} $leaf_count {
      lappend leaf_order [list [expr {double([dict get $leaf_sum $leaf]) / $count}] $leaf]
    }
    set rank {}
    set number 0
    foreach item [lsort -real -index 0 $leaf_order] {
      dict set rank [lindex $item 1] $number
      incr number
    }
    set keyed {}
    foreach unit $units {
      lassign $unit leaf position unit_members
      lappend keyed [list [dict get $rank $leaf] $position $unit_members]
    }
    set ordered {}
    foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered {*}[lindex $unit 2]
    }
    if {[llength $ordered] != [llength $members]} {
      error "chain $index lost flops in the new order"
    }

    # hop counts across leaves
    foreach list [list $members $ordered] counter {crossings_before crossings_after} {
      set last ""
      foreach entry $list {
        set leaf [[[lindex $entry 0] findITerm CLK] getNet]
        if {$last ne "" && $leaf ne $last} {
          incr $counter
        }
        set last $leaf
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
}
