# ============================================================================
# shift_hold.tcl    Hold repair at the scan shift constraints
# ============================================================================

# The flow constraints time the functional clocks only. In shift every
# domain takes scan_clk through its mux after the star, and the ports are
# held to scan_clk's mean arrival, which lies in the clk_core tree. The
# rx registers then come up to 170 ps ahead of that mean at FF, and the
# derates act on some 0.9 ns of insertion, so port paths miss hold there
# that the functional repair never sees (run T9: 601 endpoints). This
# session repairs them and hands the result to the route stage, whose
# functional repair follows. The placement estimate serves here, since on
# the global routing estimate the resizer reroutes each buffer's nets and
# had not finished its first pass after ten minutes. The estimate reads
# shift hold about 40 ps better than the routed database (run T9: -43.7 ps
# on the tree stage's database, -82.8 ps at sign-off). A plain margin of
# 45 ps put 13,700 buffers on internal paths as well, so the margin is
# taken as a wider derate on clock paths instead. Reconvergence credit
# cancels it on the common clock path of a register pair, while a port
# path, timed from the reference register's arrival, takes it in full.
set corners {SS FF}
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/cts.odb
set sdc_file $::env(SHIFT_SDC)
# The clock nets are not known ahead of the constraints, so every net takes
# the clock wires' layer for the choice of the reference register (run T11's
# tree: worst port path 12.5 ps shorter than with the unloaded choice).
set parasitics_before_sdc {
    source $platform_dir/setRC.tcl
    set_wire_rc -layer M5
    estimate_parasitics -placement
}
source [file join [file dirname [file normalize [info script]]] load.tcl]

set_propagated_clock [all_clocks]
set_timing_derate -clock -early [expr {0.95 - $shift_clock_derate}] -cell_delay
set_timing_derate -clock -late  [expr {1.05 + $shift_clock_derate}] -cell_delay
set_timing_derate -clock -early [expr {0.95 - $shift_clock_derate}] -net_delay
set_timing_derate -clock -late  [expr {1.05 + $shift_clock_derate}] -net_delay

# Ports whose paths take more margin than the rest: their minimum input
# delay is lowered by it, against the reference register of the constraints.
if {[info exists shift_port_hold_margins]} {
    source /opt/signoff/sdc.tcl
    set scan [at_mean_arrival scan_clk]
    puts "shift_hold: port budgets against [sta::get_full_name [lindex $scan end]]"
    foreach {pattern margin} $shift_port_hold_margins {
        set margin_ports [get_ports $pattern]
        if {![llength $margin_ports]} {
            error "shift_hold: no port matches $pattern"
        }
        set_input_delay {*}$scan -min [expr {-$margin}] $margin_ports
        puts [format "shift_hold: %d ports %s with %d ps more hold margin" [llength $margin_ports] $pattern $margin]
    }
}

# ----------------------------------------------------------------------------
# Shift hold
# ----------------------------------------------------------------------------
estimate_parasitics -placement
puts [format "shift_hold: before, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns -min

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct
puts [format "shift_hold: after, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

detailed_placement
check_placement

# Hold buffers of this session, for the hold-buffer figure
set block [ord::get_db_block]
set count 0
set area  0.0
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr count
    }
}
puts [format "shift_hold: %d hold buffers in the design, %.1f um2" $count $area]

write_db $build_dir/shift_hold.odb
