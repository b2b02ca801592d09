# ============================================================================
# eco.tcl    Threshold-voltage swaps on the routed database
# ============================================================================

set corners {SS FF}
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/route.odb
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
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/eco.spef
}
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
# Setup
# ----------------------------------------------------------------------------
# Every cell on each path within the margin, worst paths first, a round at
# a time until none is left or nothing more can move.
for {set round 0} {$round < $eco_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count $eco_paths \
        -endpoint_path_count 1 -slack_max $eco_setup_margin]
    set moved 0
    foreach path $paths {
        foreach point [$path path] {
            set pin [$point pin]
            if {[$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || $inst eq "" || [[$inst getMaster] isBlock]} continue
            incr moved [swap_to_slvt $inst]
        }
    }
    puts [format "eco: setup round %d, %d paths, %d cells to SLVT, setup %.1f ps" \
        $round [llength $paths] $moved [sta::worst_slack -max]]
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

puts [format "eco: after, %d cells to SLVT, setup %.1f ps, hold %.1f ps" \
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
