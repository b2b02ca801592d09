# ============================================================================
# route.tcl    Global and detailed routing
# ============================================================================

set corners {SS FF}
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/cts.odb

# Shift-mode hold first, in a session with the shift constraints
source [file join [file dirname [file normalize [info script]]] settings $::env(LEVEL).tcl]
if {[info exists shift_sdc]} {
    set ::env(SHIFT_SDC) $shift_sdc
    exec openroad -no_init -no_splash -exit [file join [file dirname [file normalize [info script]]] shift_hold.tcl] \
        >@ stdout 2>@ stderr
    set stage_input $::env(BUILD_DIR)/shift_hold.odb
}
source [file join [file dirname [file normalize [info script]]] load.tcl]

set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
if {[info exists clock_routing_alpha]} {
    set_routing_alpha -clock_nets $clock_routing_alpha
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
set start [clock seconds]
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: global route [expr {[clock seconds] - $start}] s"

# Repair on the routed estimate. The resizer reroutes the nets it changes
# by itself, and an incremental session opened around it as well corrupts
# the edge usage (GRT-0228), so only legalization is wrapped in one.
# Slew and load limits are repaired with a margin on the routed estimate,
# since the extracted wires of a long net read slower: the scan enable of
# the partition came out 43 ps over its limit after detailed routing.
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_pct
repair_timing -hold  -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct
puts "route: repair [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Clock offsets and leaves on the global routes
# ----------------------------------------------------------------------------
# Both are set here, ahead of the detailed route, since the detailed
# router cannot route a few changed nets on a routed database alone: it
# keeps every routed net, but its first two passes still visit every
# worker region of the die (run T17's eco stage: 20 and 18 minutes for the
# three nets of one leaf split). They follow the repair: ahead of it, the
# incremental global route of an offset buffer's move stopped with
# GRT-0116 (congestion) on T18x's tree, and after it the same moves route.
# The eco stage's swaps take the setup and hold that the moves cost.
source $flow_dir/clock_tree.tcl
if {[info exists offset_route_limit]} {
    source $flow_dir/offsets.tcl
    offsets_from_db
    route_offsets SS $offset_correction_reach $offset_route_limit $offset_route_tries
}

global_route -start_incremental
if {[info exists clock_leaf_route_slew_ps]} {
    estimate_parasitics -global_routing
    set split_count 0
    foreach clock [all_clocks] {
        if {[get_property $clock is_virtual]} continue
        foreach entry [leaf_splits [get_name $clock] $clock_leaf_route_slew_ps] {
            split_leaf {*}$entry clock_leaf_split_$split_count
            incr split_count
        }
    }
}
detailed_placement
global_route -end_incremental

# Global route figures, judged before the long detailed route
source $flow_dir/report.tcl
estimate_parasitics -global_routing
stage_report groute
write_db $build_dir/groute.odb

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Placed after the global route database is written, so that every cell and
# route ahead of them stays as it was. Their tie nets get global routes of
# their own ahead of the detailed route.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
    set spare_cells $::env(SPARE_CELLS)
}
if {$spare_cells} {
    source $flow_dir/spares.tcl
    global_route -start_incremental
    insert_spares $spare_pitch_um $spare_kinds [lindex $tie_low 0] $build_dir/spares.txt
    global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The layers are the ones set for global routing above.
detailed_route \
    -output_drc $build_dir/route_drc.rpt \
    -verbose    1
puts "route: detailed route [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
stage_report route

write_db $build_dir/route.odb
