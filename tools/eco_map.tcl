# maps the logic of a metal-only change onto the cell types that the spare groups hold
# argv: cone file, top module, netlist out
lassign $argv cone top out
source flow/common/spares.tcl
set spare_masters [lsort -unique [dict values $spare_logic]]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach group {SIMPLE INVBUF AO OA} date {211120 220122 211120 211120} {
  read_liberty $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_${date}.lib.gz
}
set_dont_use *
unset_dont_use $spare_masters

read_rtl -top $top $cone
synthesize
report_cell_usage
write_netlist $out
