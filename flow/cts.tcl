# ============================================================================
# cts.tcl    Clock tree, post-tree timing and hold repair
# ============================================================================

# Setup is repaired at the slow corner and hold at both.
set corners {SS FF}
set stage_input $::env(BUILD_DIR)/place.odb
source [file join [file dirname [file normalize [info script]]] load.tcl]

source $flow_dir/clock_tree.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5 (load.tcl), where the tree is routed,
# rather than at the platform's mixed-layer figure. Partitions and SRAMs go
# on the builder's macro tree, which it balances against the registers by
# the clock tree path of their views (the partition's own insertion).
estimate_parasitics -placement
set start [clock seconds]
clock_tree_synthesis \
    -root_buf                     $clock_root_buffer \
    -buf_list                     $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]
puts "cts: tree [expr {[clock seconds] - $start}] s"

# The tree starts at the clock mux, which placement leaves between its pin
# and its registers, and the wire from the pin to the mux is unbuffered. On
# clk_core that wire runs the height of the keep-out, so a root buffer goes
# beside every clock pin.
set core   [$block getCoreArea]
set margin [ord::microns_to_dbu 2.0]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        set box   [$bterm getBBox]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $margin)}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $margin)}]
        insert_clock_buffer [$bterm getNet] $clock_root_buffer clock_root_[get_name $clock] [list $x $y]
    }
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_pct
puts "cts: setup repair [expr {[clock seconds] - $start}] s"

set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct
puts "cts: hold repair [expr {[clock seconds] - $start}] s"

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source $flow_dir/report.tcl
stage_report cts

# Hold buffers are the cells that hold repair added.
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $existing [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}

set report [open $build_dir/cts.rpt a]
puts $report [format "%-16s %d" hold_buffers $hold_count]
puts $report [format "%-16s %.2f" hold_area_pct [expr {100.0 * $hold_area / $cell_area}]]
close $report
clock_report $build_dir/cts_clock.rpt
puts [exec cat $build_dir/cts.rpt $build_dir/cts_clock.rpt]
report_clock_skew -setup > $build_dir/cts_skew.rpt
report_clock_skew -hold >> $build_dir/cts_skew.rpt
report_clock_latency >> $build_dir/cts_skew.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 1 > $build_dir/cts_hold.rpt

write_db $build_dir/cts.odb
