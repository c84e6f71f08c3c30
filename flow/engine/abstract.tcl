source flow/engine/settings.tcl
source flow/common/libraries.tcl
read_db $build_dir/3_place.odb
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
