# ============================================================================
# finish.tcl    Filler, extraction, routed timing and GDS
# ============================================================================

set corners {SS FF}
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/eco.odb
source [file join [file dirname [file normalize [info script]]] load.tcl]

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
set fillers {}
foreach tag $vt_list {
    lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag \
        DECAPx1_ASAP7_75t_$tag DECAPx2_ASAP7_75t_$tag DECAPx4_ASAP7_75t_$tag \
        DECAPx6_ASAP7_75t_$tag DECAPx10_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement

# The database and DEF are written ahead of extraction, which drops the
# router's minimum-area patches from the wires.
write_db      $build_dir/final.odb
write_def     $build_dir/$design.def
write_verilog $build_dir/$design.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules. The SPEF is read for each corner,
# since one read serves only the first and leaves fast-corner hold off.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$design.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/$design.spef
}

# Port budgets against the extracted tree
read_sdc $sdc_file
set_propagated_clock [all_clocks]

source $flow_dir/report.tcl
stage_report finish
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 1 > $build_dir/finish_hold.rpt
report_clock_skew -setup > $build_dir/finish_skew.rpt
report_clock_skew -hold >> $build_dir/finish_skew.rpt
source $flow_dir/clock_tree.tcl
clock_report $build_dir/finish_clock.rpt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout takes the platform's layer map from its technology file. The LEF
# paths in that file are made absolute, because relative ones count from the
# DEF's folder and a wrong one only drops the vias with a warning.
set template [open $platform_dir/KLayout/asap7.lyt]
set technology [read $template]
close $template
set macro_lef_files [lmap macro $macros {dict get $macro_lefs $macro}]
set view_lef_files  [lmap view $partition_views {file normalize $build_dir/../$view/abstract.lef}]
set lef_entries ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lef_files $view_lef_files] {
    append lef_entries "<lef-files>$lef</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set tech_file [open $build_dir/klayout.lyt w]
puts -nonewline $tech_file $technology
close $tech_file

set cell_gds {}
foreach tag $vt_list {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
foreach view $partition_views {
    lappend cell_gds [file normalize $build_dir/../$view/final.gds]
}

# The kit's fakeram views have no layout, so their cells stay empty.
exec env GDS_ALLOW_EMPTY=fake.* klayout -zz \
    -rd design_name=$design \
    -rd in_def=$build_dir/$design.def \
    -rd in_files=$cell_gds \
    -rd seal_file= \
    -rd out_file=$build_dir/final.gds \
    -rd tech_file=$build_dir/klayout.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $build_dir/gds.log 2>@1
puts [exec grep -E {ERROR|WARNING|All LEF cells|No orphan} $build_dir/gds.log]
