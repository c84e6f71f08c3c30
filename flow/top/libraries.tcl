source flow/common/lefs.tcl
set lib_dir $platform_dir/lib/NLDM

# cell libraries of one corner (SS, TT or FF), with the RVT views of the cells that the RTL instantiates and the port driver
proc read_corner_libraries {corner {scene ""}} {
  global lib_dir vt_flavours macro_masters
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  set files {}
  foreach vt $vt_flavours {
    lappend files asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend files asap7sc7p5t_AO_RVT_${corner}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz \
    asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  foreach file $files {
    read_liberty {*}$option $lib_dir/$file
  }
  # the SRAMs have a typical view only, read at every corner
  foreach macro $macro_masters {
    read_liberty {*}$option $lib_dir/$macro.lib
  }
}
