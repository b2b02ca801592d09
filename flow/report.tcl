# ============================================================================
# report.tcl    Stage summary and worst paths
# ============================================================================

proc stage_report {stage} {
    global build_dir corners

    set block     [ord::get_db_block]
    set core      [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

    set cells 0
    set slvt  0
    set flops 0
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
        if {[string match SDF* [$master getName]]} { incr flops }
    }

    # Blocked area counts as taken, so that the figure is over the free rows.
    set blocked_area 0.0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set blocked_area [expr {$blocked_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    }
    set free_area [expr {$core_area - $macro_area - $blocked_area}]

    set figures [list \
        wns_ps          [format %.1f [sta::worst_slack -max]] \
        tns_ps          [format %.1f [sta::total_negative_slack -max]]]
    if {[llength $corners] > 1} {
        foreach corner $corners {
            lappend figures \
                wns_ps_$corner  [format %.1f [sta::worst_slack -max -corner $corner]] \
                tns_ps_$corner  [format %.1f [sta::total_negative_slack -max -corner $corner]] \
                hold_ps_$corner [format %.1f [sta::worst_slack -min -corner $corner]]
        }
    }
    lappend figures \
        utilization_pct [format %.1f [expr {100.0 * $cell_area / $free_area}]] \
        cells           $cells \
        scan_flops      $flops \
        slvt_pct        [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]] \
        cell_area_um2   [format %.1f $cell_area] \
        core_area_um2   [format %.1f $core_area]

    set report [open $build_dir/$stage.rpt w]
    foreach {label value} $figures {
        puts $report [format "%-16s %s" $label $value]
    }
    close $report
    puts [exec cat $build_dir/$stage.rpt]

    report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
        -format full_clock_expanded -digits 1 > $build_dir/${stage}_timing.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${stage}_drv.rpt
}
