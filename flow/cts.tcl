# ============================================================================
# cts.tcl    Clock tree, post-tree timing and hold repair
# ============================================================================

# Setup is repaired at the slow corner and hold at both.
set corners {SS FF}
set stage_input $::env(BUILD_DIR)/place.odb
source [file join [file dirname [file normalize [info script]]] load.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5 (load.tcl), where the tree is routed,
# rather than at the platform's mixed-layer figure.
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

# Insertion and skew over the registers, from the clock pin, by corner
set report [open $build_dir/cts.rpt a]
puts $report [format "%-16s %d" hold_buffers $hold_count]
puts $report [format "%-16s %.2f" hold_area_pct [expr {100.0 * $hold_area / $cell_area}]]
dict for {clock sinks} [::clock_arrival::latencies] {
    set times [dict create]
    dict for {pin by_corner} $sinks {
        dict for {corner time} $by_corner {
            dict lappend times $corner [expr {$time * 1e12}]
        }
    }
    dict for {corner values} $times {
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $report [format "%-16s %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps, %d sinks" \
            "$clock $corner" $low $mean $high [expr {$high - $low}] [llength $values]]
    }
}
close $report
puts [exec cat $build_dir/cts.rpt]
report_clock_skew -setup > $build_dir/cts_skew.rpt
report_clock_skew -hold >> $build_dir/cts_skew.rpt
report_clock_latency >> $build_dir/cts_skew.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 1 > $build_dir/cts_hold.rpt

write_db $build_dir/cts.odb
