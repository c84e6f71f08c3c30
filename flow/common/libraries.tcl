source flow/common/lefs.tcl
set lib_dir $platform_dir/lib/NLDM

# One corner by default (SS). A session that repairs or times several sets lib_corners before this file, and
# each gets its own corner named after its role.
if {![info exists lib_corners]} {
  set lib_corners SS
}
set corner_roles {SS slow TT typical FF fast}
if {[llength $lib_corners] > 1} {
  define_corners {*}[lmap tag $lib_corners {dict get $corner_roles $tag}]
}

foreach tag $lib_corners {
  set corner_option {}
  if {[llength $lib_corners] > 1} {
    set corner_option [list -corner [dict get $corner_roles $tag]]
  }
  foreach vt $vt_flavours {
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }

  # RVT only for the cells that the RTL instantiates (clock gate, reset bypass) and the port driver
  read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_RVT_${tag}_nldm_211120.lib.gz
  read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib

  # the SRAMs have one typical view, read at every corner
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
}
