# ============================================================================
# eco.tcl    Threshold-voltage swaps on the routed database
# ============================================================================

set corners {SS FF}
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/route.odb
# The port budgets name the register nearest the mean clock arrival when
# the constraints are read, so the routed database is extracted first.
# Read on the estimate, they named a register clocked 26.6 ps
# earlier at SS than the one that sign-off names (run T15), and this
# session read every functional input path of the top that much better:
# +26.3 ps on cfg_in_data[13], which sign-off read at -0.3 ps.
set parasitics_before_sdc {
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco.spef
    foreach corner $corners {
        read_spef -corner $corner $build_dir/eco.spef
    }
}
source [file join [file dirname [file normalize [info script]]] load.tcl]

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db    [ord::get_db]

# The last setup and slew misses are taken by moving cells on them to SLVT.
# The kit's threshold flavours share one footprint and one set of pin
# shapes, so no wire changes. A full reroute from the guides, tried first,
# lost 34 ps of setup on the partition. Extraction drops the router's
# minimum-area patches, so this session only chooses the swaps, and a
# second one applies them to the routed database as it was written.

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

proc slvt_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin]} {
        return ""
    }
    return [[ord::get_db] findMaster $twin]
}

proc swap_to_slvt {inst} {
    global swapped
    set twin [slvt_twin $inst]
    if {$twin eq "" || $twin eq "NULL"} {
        return 0
    }
    $inst swapMaster $twin
    dict set swapped [$inst getName] 1
    return 1
}

set swapped [dict create]

# ----------------------------------------------------------------------------
# Clock branch balance
# ----------------------------------------------------------------------------
# The parts of each clk_rx tree (the branch, the registers at the tap, the
# partition) were balanced by delay buffers on the placement estimate,
# and routing moved them apart by up to 65 ps (run T6f). On the extracted
# database each part with delay buffers is moved back to the part without
# them, one buffer at a time, to SLVT to come earlier or to RVT to come
# later. Wires stay as routed.
source $flow_dir/clock_tree.tcl

proc swap_flavour {inst flavour} {
    global swapped
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$flavour" twin] || $twin eq $name} {
        return 0
    }
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} {
        return 0
    }
    $inst swapMaster $master
    dict set swapped [$inst getName] 1
    return 1
}

# Mean clock arrival below a load pin, through buffers, at registers and at
# partitions (pin plus their own mean insertion)
proc part_arrival {iterm corner} {
    global partition_views partition_insertion partition_clock_pin
    set pending [list $iterm]
    set times {}
    while {[llength $pending]} {
        set pending [lassign $pending load]
        set inst   [$load getInst]
        set master [[$inst getMaster] getName]
        if {[lsearch $partition_views $master] >= 0} {
            set inside [lindex [dict get $partition_insertion $corner] 1]
            lappend times [expr {[clock_arrival_ps "[$inst getName]/$partition_clock_pin" $corner] + $inside}]
        } elseif {[string match SDF* $master] || [string match DFF* $master]} {
            lappend times [clock_arrival_ps "[$inst getName]/CLK" $corner]
        } elseif {[string match BUF* $master]} {
            # The tree builder's dummy loads (clkload) drive nothing
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend pending {*}[net_loads $out]
            }
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set balance_report [open $build_dir/eco_balance.txt w]
set heads {}
foreach inst [$block getInsts] {
    if {[string match clock_branch_*_head [$inst getName]]} {
        lappend heads [$inst getName]
    }
}
foreach head_name [lsort $heads] {
    set head    [$block findInst $head_name]
    set prefix  [string range $head_name 0 end-5]
    set clock   [string range $prefix 13 end]
    set tap_net [$block findNet clock_trunk_${clock}_0_out]
    if {$tap_net eq "NULL"} {
        error "eco: no tap net for $prefix"
    }
    set entries [dict create branch [$head findITerm A]]
    foreach iterm [net_loads $tap_net] {
        set part [expr {[partition_below $iterm] ne "" ? "partition" : "registers"}]
        dict set entries $part $iterm
    }

    # The reference is the part without delay buffers
    set chains [dict create]
    set reference ""
    dict for {part iterm} $entries {
        set chain {}
        for {set stage 0} {[set inst [$block findInst ${prefix}_${part}_delay_$stage]] ne "NULL"} {incr stage} {
            lappend chain $inst
        }
        dict set chains $part $chain
        if {![llength $chain]} {
            set reference $part
        }
    }
    if {$reference eq ""} {
        error "eco: every part of $prefix has delay buffers"
    }
    set target [part_arrival [dict get $entries $reference] SS]

    dict for {part chain} $chains {
        if {![llength $chain]} continue
        set entry  [dict get $entries $part]
        set before [part_arrival $entry SS]
        set arrival $before
        set moved 0
        foreach inst $chain {
            set flavour [expr {$arrival > $target ? "SL" : "R"}]
            set was [[$inst getMaster] getName]
            if {![swap_flavour $inst $flavour]} continue
            set next [part_arrival $entry SS]
            if {abs($next - $target) >= abs($arrival - $target)} {
                $inst swapMaster [[ord::get_db] findMaster $was]
                dict unset swapped [$inst getName]
                break
            }
            set arrival $next
            incr moved
        }
        puts $balance_report [format "%-26s %-10s reference %-10s %6.1f ps, before %6.1f ps, after %6.1f ps, %d buffers moved" \
            $prefix $part $reference $target $before $arrival $moved]
    }
}
close $balance_report
puts [exec cat $build_dir/eco_balance.txt]

# ----------------------------------------------------------------------------
# Clock skew
# ----------------------------------------------------------------------------
# Routing spread the clk_core registers from 56.2 ps at the tree stage to
# 90.7 ps (run T15). On the extracted delays the leaves of the earliest
# registers take slower buffers of the same footprint (balance_leaves in
# clock_tree.tcl), so that no wire changes; the setup and hold swaps below
# then see the moved clocks.
if {[info exists skew_balance]} {
    set skew_report [open $build_dir/eco_skew.txt w]
    foreach {clock window} $skew_balance {
        lassign [balance_leaves $clock SS $window $clock_leaf_slew_ps $skew_report] latest before after after_latest
        puts $skew_report [format "%s at SS: registers %.1f to %.1f ps before, %.1f to %.1f ps after, window %.1f ps" \
            $clock $before $latest $after $after_latest $window]
    }
    close $skew_report
    puts [exec cat $build_dir/eco_skew.txt]
}

# ----------------------------------------------------------------------------
# Scheduled offsets
# ----------------------------------------------------------------------------
# The balance swaps above move the offsets of the SRAM clock pins that hang
# on the nets they retime; trim_offsets in clock_tree.tcl brings each one
# more than offset_trim_limit off back by flavour swaps of its offset
# buffer and delay buffers.
if {[info exists offset_trim_limit]} {
    source $flow_dir/offsets.tcl
    offsets_from_db
    set offset_report [open $build_dir/eco_offsets.txt w]
    set trimmed [trim_offsets SS $offset_trim_limit $offset_report]
    close $offset_report
    puts [exec cat $build_dir/eco_offsets.txt]
    puts "eco: $trimmed flavour steps on offset and delay buffers"
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# Every cell on each path within the margin, worst paths first, a round at
# a time until none is left or nothing more can move. A faster cell also
# shortens the hold paths through it: in run T8 a launching register moved
# to SLVT left its scan path -10.6 ps at FF. So each round's swaps are
# checked at both corners, and a swap is taken back where the hold slack
# through the cell fell below zero, or below its own earlier figure where
# that was already negative. A cell taken back is not tried again.
proc cell_hold_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {[catch {get_property [get_pins [iterm_name $iterm]] slack_min} slack]} {
            error "eco: no hold slack at [iterm_name $iterm]: $slack"
        }
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

set held [dict create]
for {set round 0} {$round < $eco_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count $eco_paths \
        -endpoint_path_count 1 -slack_max $eco_setup_margin]
    set candidates [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || $inst eq "" || [[$inst getMaster] isBlock]} continue
            set name [$inst getName]
            if {[dict exists $held $name] || [dict exists $swapped $name] || [dict exists $candidates $name]} continue
            set twin [slvt_twin $inst]
            if {$twin eq "" || $twin eq "NULL"} continue
            dict set candidates $name [list $inst [[$inst getMaster] getName]]
        }
    }
    # The hold figures are read once the paths are no longer used, since a
    # timing query ends the paths' storage.
    dict for {name entry} $candidates {
        dict lappend candidates $name [cell_hold_slack [lindex $entry 0]]
    }
    dict for {name entry} $candidates {
        swap_to_slvt [lindex $entry 0]
    }
    set taken_back 0
    dict for {name entry} $candidates {
        lassign $entry inst was hold_before
        set hold_after [cell_hold_slack $inst]
        set floor [expr {$hold_before ne "" ? min(0.0, $hold_before) : 0.0}]
        if {$hold_after ne "" && $hold_after < $floor} {
            $inst swapMaster [$db findMaster $was]
            dict unset swapped $name
            dict set held $name 1
            incr taken_back
        }
    }
    # The pin queries leave the timer's worst slack out of date
    sta::arrivals_invalid
    set moved [expr {[dict size $candidates] - $taken_back}]
    puts [format "eco: setup round %d, %d paths, %d cells to SLVT, %d taken back for hold, setup %.1f ps, hold %.1f ps" \
        $round [llength $paths] $moved $taken_back [sta::worst_slack -max] [sta::worst_slack -min]]
    if {!$moved} break
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# The driver of each net with a slew miss
for {set round 0} {$round < $eco_rounds} {incr round} {
    set moved 0
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set violators [sta::redirect_string_end]
    foreach line [split $violators "\n"] {
        if {![string match *VIOLATED* $line]} continue
        set name [string map {[ \\[ ] \\]} [lindex $line 0]]
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} continue
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} continue
        set dbnet [sta::sta_to_db_net $net]
        if {$dbnet eq "NULL" || $dbnet eq ""} continue
        foreach iterm [$dbnet getITerms] {
            if {[$iterm isOutputSignal]} {
                incr moved [swap_to_slvt [$iterm getInst]]
            }
        }
    }
    puts "eco: slew round $round, $moved drivers to SLVT"
    if {!$moved} break
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# A hold miss left on the extracted delays (T13: u_power4's write enable,
# -2.0 ps at FF, after the SRAM's clock moved to a later tap) takes the
# cells of its data path one flavour slower, SLVT to LVT and LVT to RVT. A
# cell moved for setup above is left alone, and a swap is taken back where
# the setup slack through the cell falls below the setup margin, or below
# its own earlier figure where that was already lower.
proc cell_setup_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {[catch {get_property [get_pins [iterm_name $iterm]] slack_max} slack]} {
            error "eco: no setup slack at [iterm_name $iterm]: $slack"
        }
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc slower_master {inst} {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} twin]} {
        return [[ord::get_db] findMaster $twin]
    }
    return "NULL"
}

for {set round 0} {$round < $eco_rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count $eco_paths \
        -endpoint_path_count 1 -slack_max $eco_hold_margin]
    set candidates [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || $inst eq "" || [[$inst getMaster] isBlock]} continue
            set name [$inst getName]
            if {[dict exists $held $name] || [dict exists $swapped $name] || [dict exists $candidates $name]} continue
            if {[slower_master $inst] eq "NULL"} continue
            dict set candidates $name [list $inst [[$inst getMaster] getName]]
        }
    }
    dict for {name entry} $candidates {
        dict lappend candidates $name [cell_setup_slack [lindex $entry 0]]
    }
    dict for {name entry} $candidates {
        set inst [lindex $entry 0]
        $inst swapMaster [slower_master $inst]
        dict set swapped $name 1
    }
    set taken_back 0
    dict for {name entry} $candidates {
        lassign $entry inst was setup_before
        set setup_after [cell_setup_slack $inst]
        set floor [expr {$setup_before ne "" ? min($eco_setup_margin, $setup_before) : $eco_setup_margin}]
        if {$setup_after ne "" && $setup_after < $floor} {
            $inst swapMaster [$db findMaster $was]
            dict unset swapped $name
            dict set held $name 1
            incr taken_back
        }
    }
    sta::arrivals_invalid
    set moved [expr {[dict size $candidates] - $taken_back}]
    puts [format "eco: hold round %d, %d paths, %d cells one flavour slower, %d taken back for setup, setup %.1f ps, hold %.1f ps" \
        $round [llength $paths] $moved $taken_back [sta::worst_slack -max] [sta::worst_slack -min]]
    if {!$moved} break
}

# ----------------------------------------------------------------------------
# Clock leaves over the slew limit
# ----------------------------------------------------------------------------
# A leaf of the tree builder can join two groups of registers some 20 um
# apart (run T15: clkbuf_leaf_114, 25 registers beside the buffer and 11 at
# 21 um, whose clock pins read 70.7 ps of slew at SS and 64.3 ps at TT on
# the extracted wires). Each leaf with a register over the split limit at
# SS is listed here with the part of its registers that gets a leaf buffer
# of its own; the shift hold session (eco_hold.tcl) puts it in and routes
# it with its own edits.
#
# A split here reroutes the whole tree net above the leaf. In run T22 the
# splits of three leaves at 58.1 to 60.5 ps rerouted clknet_4_15_0, whose
# wire then took 55.6 ps at FF to clkbuf_leaf_73 (hold -34.2 ps). The eco
# stage therefore splits only a leaf that would miss sign-off's 60 ps at
# TT: 66 ps at SS, by the ratio of T15's leaf (70.7 ps SS, 64.3 ps TT).
set eco_leaf_slew_ps 66
set leaf_file [open $build_dir/eco_leaf.txt w]
set leaf_count 0
if {[info exists clock_leaf_slew_ps]} {
    foreach clock [all_clocks] {
        if {[get_property $clock is_virtual]} continue
        foreach entry [leaf_splits [get_name $clock] $eco_leaf_slew_ps] {
            puts $leaf_file $entry
            puts [format "eco: leaf %s over %.0f ps of clock slew, %d registers to a leaf of their own" \
                [lindex $entry 0] $eco_leaf_slew_ps [llength [lindex $entry 3]]]
            incr leaf_count
        }
    }
}
close $leaf_file
if {$leaf_count && ![info exists shift_sdc]} {
    error "eco: $leaf_count leaves to split, and no shift hold session to route them"
}

puts [format "eco: after, %d cells swapped, setup %.1f ps, hold %.1f ps" \
    [dict size $swapped] [sta::worst_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -violators > $build_dir/eco_drv.rpt

source $flow_dir/report.tcl
stage_report eco

set swaps [open $build_dir/eco_swaps.txt w]
foreach name [lsort [dict keys $swapped]] {
    puts $swaps [list $name [[[$block findInst $name] getMaster] getName]]
}
close $swaps
exec openroad -no_init -no_splash -exit $flow_dir/eco_apply.tcl >@ stdout 2>@ stderr

# Shift-mode hold, in a session with the shift constraints
if {[info exists shift_sdc]} {
    set ::env(SHIFT_SDC) $shift_sdc
    exec openroad -no_init -no_splash -exit $flow_dir/eco_shift.tcl >@ stdout 2>@ stderr
    # The detailed route of the hold buffers can stop with DRT-1231, a pin
    # without access point, on a net that the session did not touch (run
    # T14: g_port[5].u_rx_io.eq_sym[28]/D, in the router's third pass). The
    # session then runs again from the same database, with the wires of
    # each such pin's net destroyed too, so that the router routes it
    # afresh. Each attempt has its own log. The number of attempts stands
    # here and not in the level's settings, which every stage of the top
    # reads.
    set port_hold_attempts 4
    set access_file $build_dir/eco_hold_access.txt
    file delete -force $access_file
    set access_pins {}
    for {set attempt 1} {1} {incr attempt} {
        set log $build_dir/eco_hold_$attempt.log
        if {![catch {exec openroad -no_init -no_splash -exit $flow_dir/eco_hold.tcl |& tee $log >@ stdout}]} {
            break
        }
        set found {}
        foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} \
                                [exec cat $log]] {
            # As the router prints it: the database's names keep the
            # escapes of the netlist's identifiers
            lappend found $pin
        }
        if {![llength $found] || $attempt >= $port_hold_attempts} {
            error "eco: eco_hold.tcl failed in attempt $attempt, see [file tail $log]"
        }
        lappend access_pins {*}$found
        set out [open $access_file w]
        puts $out [join $access_pins \n]
        close $out
        puts "eco: eco_hold attempt $attempt stopped on pins without access point: $found"
    }
}
