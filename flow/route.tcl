# ============================================================================
# route.tcl    Global and detailed routing
# ============================================================================

set stage_input $::env(BUILD_DIR)/cts.odb
source [file join [file dirname [file normalize [info script]]] load.tcl]

set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
global_route -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    $max_routing_layer \
    -output_drc           $build_dir/route_drc.rpt \
    -verbose              1

source $flow_dir/report.tcl
estimate_parasitics -global_routing
stage_report route

write_db $build_dir/route.odb
