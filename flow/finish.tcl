# ============================================================================
# finish.tcl    Filler, extraction and hand-off views
# ============================================================================

set stage_input $::env(BUILD_DIR)/route.odb
source [file join [file dirname [file normalize [info script]]] load.tcl]

set_propagated_clock [all_clocks]

# Filler
set fillers {}
foreach tag $vt_list {
    lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag \
        DECAPx1_ASAP7_75t_$tag DECAPx2_ASAP7_75t_$tag DECAPx4_ASAP7_75t_$tag \
        DECAPx6_ASAP7_75t_$tag DECAPx10_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement

# Extraction
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$design.spef
read_spef $build_dir/$design.spef

source $flow_dir/report.tcl
stage_report finish

write_db      $build_dir/finish.odb
write_def     $build_dir/$design.def
write_verilog $build_dir/$design.v
