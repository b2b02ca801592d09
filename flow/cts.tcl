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
# Clock sources and trunks
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5 (load.tcl), where the tree is routed,
# rather than at the platform's mixed-layer figure. A level with designed
# trees fixes each clock mux at its pin and runs a trunk of repeaters from
# it to the middle of the clock's loads, where the tree builder starts.
set tree_nets {}
set tree_clocks [dict create]
set detached [dict create]
set branches [dict create]
proc clock_of_net {net_name} {
    global tree_clocks
    return [dict get $tree_clocks $net_name]
}
if {[info exists clock_trunks]} {
    source $flow_dir/offsets.tcl
    foreach clock [all_clocks] {
        set port [get_full_name [lindex [get_property $clock sources] 0]]
        set mux_net [clock_mux_at_pin $port $clock_mux_cell]
        set stages ""
        dict for {pattern count} $clock_trunks {
            if {$stages eq "" && [string match $pattern [get_name $clock]]} {
                set stages $count
            }
        }
        set reach 1.0
        if {[info exists clock_trunk_reach]} {
            dict for {pattern share} $clock_trunk_reach {
                if {[string match $pattern [get_name $clock]]} {
                    set reach $share
                }
            }
        }
        set tap_net [clock_trunk $mux_net $stages $clock_trunk_buffer clock_trunk_[get_name $clock] $reach]
        lappend tree_nets [$tap_net getName]
        dict set tree_clocks [$tap_net getName] [get_name $clock]

        foreach entry $clock_offsets {
            lassign $entry pattern clock_pattern offset reason
            if {![string match $clock_pattern [get_name $clock]]} continue
            set pins [detach_clock_pins $tap_net [list $pattern]]
            if {[llength $pins]} {
                dict lappend detached [list [get_name $clock] $offset] {*}$pins
            }
        }

        # A clk_rx tree's north registers hang on a branch up the channel
        # east of the partition (west of the last one), so that the builder
        # does not route a branch across the partition.
        if {[info exists clock_branches] && [string match $clock_branches [get_name $clock]]} {
            set partition ""
            foreach iterm [net_loads $tap_net] {
                if {[[[$iterm getInst] getMaster] isBlock] && [lsearch $partition_views [[[$iterm getInst] getMaster] getName]] >= 0} {
                    set partition [$iterm getInst]
                }
            }
            set box  [$partition getBBox]
            set half [expr {[ord::microns_to_dbu $partition_channel] / 2}]
            set channel_x [expr {[$box xMax] + $half}]
            if {$channel_x > [[$block getCoreArea] xMax] - $half} {
                set channel_x [expr {[$box xMin] - $half}]
            }
            set prefix clock_branch_[get_name $clock]
            set branch_net [clock_branch $tap_net [expr {[[$block getDieArea] yMax] / 2}] $channel_x \
                $clock_trunk_buffer $branch_spacing $prefix]
            lappend tree_nets [$branch_net getName]
            dict set tree_clocks [$branch_net getName] [get_name $clock]
            dict set branches $prefix [list [$branch_net getName] [$tap_net getName]]
        }
    }
    # A trunk net between repeaters runs up to 200 um around the keep-out,
    # so it gets double spacing against coupling. Width stays single: the
    # kit forbids M4 to M7 wires at an even multiple of the minimum width
    # (M4.W.3, four markers on the clk_core trunk in run T9), and at three
    # times the width a via no longer matches its wire (V3.M4.AUX.2).
    create_ndr -name clock_trunk -spacing {*2}
    foreach net [$block getNets] {
        if {[string match clock_trunk_*_out [$net getName]] && [$net getName] ni $tree_nets} {
            assign_ndr -ndr clock_trunk -net [$net getName]
        }
    }

    if {[info exists scan_clock_port]} {
        set scan_mux_pins [scan_clock_star $scan_clock_port $scan_star_buffer $scan_star_spacing scan_star]
        if {[llength $scan_mux_pins] != [llength [all_clocks]]} {
            error "scan clock reaches [llength $scan_mux_pins] muxes, expected one a clock"
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[string match clock_trunk_* [$inst getName]] || [string match clock_branch_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
    foreach clock [all_clocks] {
        set port [get_full_name [lindex [get_property $clock sources] 0]]
        [[lindex [net_loads [[$block findBTerm $port] getNet]] 0] getInst] setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Partitions go on the builder's macro tree, which it balances against the
# registers by the clock tree path of their views (the partition's own
# insertion). With designed trees the builder starts at the trunk taps.
estimate_parasitics -placement
set start [clock seconds]
if {[info exists clock_tree_options]} {
    foreach {pattern options} $clock_tree_options {
        set roots {}
        foreach net_name $tree_nets {
            set clock [clock_of_net $net_name]
            if {[string match $pattern $clock]} {
                lappend roots $net_name
            }
        }
        clock_tree_synthesis {*}$options -sink_clustering_enable -clk_nets [join $roots " "]
    }
} else {
    clock_tree_synthesis \
        -root_buf                     $clock_root_buffer \
        -buf_list                     $clock_buffers \
        -sink_clustering_enable \
        -sink_clustering_size         $clock_cluster_size \
        -sink_clustering_max_diameter $clock_cluster_diameter
}
set_propagated_clock [all_clocks]
puts "cts: tree [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Stray registers
# ----------------------------------------------------------------------------
# The builder can join a register that stands apart from every cluster
# straight to an upper level of its tree, whose net also drives buffers. In run T9 it did so with
# u_power0.chip_enable, 50 um from a level-4 buffer with 15 loads and as
# far from any leaf, whose clock pin then reached 67.6 ps of slew at TT.
# Such a register gets a leaf buffer of its own halfway along the wire,
# which keeps it at the depth of the other leaves.
if {[info exists stray_clock_buffer]} {
    set strays 0
    foreach inst [$block getInsts] {
        if {[string match clkbuf_leaf_* [$inst getName]] || ![string match clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        set mixed 0
        foreach iterm [net_loads $net] {
            if {[string match clkbuf_* [[$iterm getInst] getName]]} {
                set mixed 1
            }
        }
        if {!$mixed} continue
        foreach iterm [net_loads $net] {
            set sink [$iterm getInst]
            set master [[$sink getMaster] getName]
            if {![string match SDF* $master] && ![string match DFF* $master]} continue
            lassign [$inst getLocation] driver_x driver_y
            lassign [$sink getLocation] x y
            set name   clock_stray_$strays
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $stray_clock_buffer] $name]
            set out_net [odb::dbNet_create $block ${name}_out]
            $out_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $out_net
            $iterm disconnect
            $iterm connect $out_net
            $buffer setLocation [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
            $buffer setPlacementStatus PLACED
            incr strays
            puts [format "cts: %s on %s gets %s" [$sink getName] [$inst getName] $name]
        }
    }
    puts "cts: $strays stray registers buffered"
}

# A level with stock trees gets a root buffer beside every clock pin, since
# the builder leaves the wire from the pin to the mux unbuffered.
if {![info exists clock_trunks]} {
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
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
dict for {prefix names} $branches {
    lassign $names branch_name tap_name
    balance_branch $prefix $branch_name $tap_name [clock_of_net $branch_name] SS \
        $branch_delay_buffer $branch_delay_ps
}
if {[dict size $branches]} {
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Scheduled offsets
# ----------------------------------------------------------------------------
if {[dict size $detached]} {
    hang_clock_pins $detached SS $offset_reach $offset_buffer $offset_buffer_ps
    detailed_placement
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan clock balance
# ----------------------------------------------------------------------------
if {[info exists scan_mux_pins]} {
    balance_scan_star $scan_clock_port $scan_mux_pins SS $branch_delay_buffer $branch_delay_ps scan_star
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Offset correction
# ----------------------------------------------------------------------------
if {[dict size $detached]} {
    correct_offsets SS $offset_correction_reach 3
    delay_early_offsets SS $branch_delay_buffer $branch_delay_ps $offset_tolerance
    detailed_placement
    estimate_parasitics -placement
}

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
