# the spliced DEF as the routed database that the final stage reads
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
    error "eco load: unknown level $::env(ECO_LEVEL)"
  }
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]

# supply pins last
# The DEF lists the supply pins first, while the routed database of the base made them after the signal pins.
# They are made again in that order, so that the abstract, which follows it, stays equal to the released one.
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} continue
  set pins {}
  foreach pin [$term getBPins] {
    set boxes [lmap box [$pin getBoxes] {
      list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    lappend pins [list [$pin getPlacementStatus] $boxes]
  }
  lappend supplies [list [$term getName] [$term getNet] [$term getSigType] [$term getIoType] [$term isSpecial] $pins]
  odb::dbBTerm_destroy $term
}
foreach supply $supplies {
  lassign $supply name net sig_type io_type special pins
  set term [odb::dbBTerm_create $net $name]
  $term setSigType $sig_type
  $term setIoType $io_type
  if {$special} {
    $term setSpecial
  }
  foreach entry $pins {
    lassign $entry status boxes
    set pin [odb::dbBPin_create $term]
    foreach box $boxes {
      odb::dbBox_create $pin {*}$box
    }
    $pin setPlacementStatus $status
  }
}
write_db $::env(ECO_DB)
