# ==========================================================================
# views.tcl   Abstract, netlist and constraints handed to the top
# ==========================================================================

source flow/common.tcl

read_db $build_dir/final/final.odb

set out_dir [stage_dir views]

write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
file copy -force $build_dir/final/final.v $out_dir/$design.v
foreach mode {func shift} {
    file copy -force constraints/$mode.sdc $out_dir/${design}_$mode.sdc
}
