# final database of one level, with the slow and fast corners of its own flow
set level $::env(HANDOFF_LEVEL)
if {$level eq "fme_engine"} {
  source flow/engine/settings.tcl
  set lib_corners {SS FF}
  source flow/common/libraries.tcl
} elseif {$level eq "fme_unit"} {
  source flow/top/settings.tcl
  source flow/top/libraries.tcl
  read_lef $engine_lef
  source flow/top/corners.tcl
} else {
  error "hand-off: unknown level $level"
}
read_db $build_dir/6_final.odb
source $platform_dir/setRC.tcl
