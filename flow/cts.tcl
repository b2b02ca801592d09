# ============================================================================
# cts.tcl    Clock tree, post-tree timing and hold repair
# ============================================================================

set stage_input $::env(BUILD_DIR)/place.odb
source [file join [file dirname [file normalize [info script]]] load.tcl]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf     $clock_root_buffer \
    -buf_list     $clock_buffers \
    -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_pct
repair_timing -hold  -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $flow_dir/report.tcl
stage_report cts
report_clock_skew > $build_dir/cts_skew.rpt

write_db $build_dir/cts.odb
