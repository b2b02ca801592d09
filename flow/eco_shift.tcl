# ============================================================================
# eco_shift.tcl    Shift-mode hold swaps on the routed database
# ============================================================================

# Shift hold is repaired before routing on the placement estimate, and
# routing can still take a few ps from a port path (run T11: rst_rx0_n at
# partition 0, -8.4 ps at SS). On the extracted delays of the eco stage,
# each cell on a failing path from an input port or to an output port
# moves one threshold flavour slower, SLVT to LVT and LVT to RVT, a round
# at a time, until every path has the hold margin of the functional swaps.
# Port paths carry the wide functional budgets, and the kit's flavours
# share one footprint, so no wire changes.
set corners {SS FF}
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/eco.odb
set sdc_file $::env(SHIFT_SDC)
set parasitics_before_sdc {
    foreach corner $corners {
        read_spef -corner $corner $build_dir/eco.spef
    }
}
source [file join [file dirname [file normalize [info script]]] load.tcl]

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db    [ord::get_db]

proc slower_twin {inst} {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} twin]} {
        return [[ord::get_db] findMaster $twin]
    }
    return "NULL"
}

# The combinational cells behind a net, back to registers, blocks and ports,
# and whether an input port is among their sources
proc fanin_cells {net depth} {
    set cells {}
    set from_port [expr {[llength [$net getBTerms]] > 0}]
    if {$depth == 0} {
        return [list $cells $from_port]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match SDF* [$master getName]] || [string match DFF* [$master getName]]} continue
        lappend cells $inst
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            lassign [fanin_cells [$input getNet] [expr {$depth - 1}]] more port
            lappend cells {*}$more
            set from_port [expr {$from_port || $port}]
        }
    }
    return [list $cells $from_port]
}

set swaps [open $build_dir/eco_shift_swaps.txt w]
puts [format "eco_shift: before, hold %.1f ps" [sta::worst_slack -min]]
for {set round 0} {$round < $eco_rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count $eco_paths -endpoint_path_count 1 -slack_max $eco_hold_margin]
    set candidates [dict create]
    foreach path $paths {
        set pin [[lindex [$path path] end] pin]
        if {[$pin is_top_level_port]} {
            set net [[$block findBTerm [get_full_name $pin]] getNet]
            set to_port 1
        } else {
            set inst [sta::sta_to_db_inst [$pin instance]]
            set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
            set to_port 0
        }
        lassign [fanin_cells $net 8] cells from_port
        if {!$to_port && !$from_port} continue
        foreach inst $cells {
            dict set candidates [$inst getName] $inst
        }

        # The launching register of an output path moves too where the
        # settings allow it (T13: fec2_sym and scan_rx2_out outputs -1.3 ps
        # at FF, with every gate after the register already RVT).
        set start [get_property $path startpoint]
        if {$to_port && ![$start is_top_level_port]} {
            set register [sta::sta_to_db_inst [$start instance]]
            foreach pattern $shift_swap_registers {
                if {[string match $pattern [$register getName]]} {
                    dict set candidates [$register getName] $register
                    break
                }
            }
        }
    }
    set moved 0
    dict for {name inst} $candidates {
        set twin [slower_twin $inst]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        puts $swaps [list $name [$twin getName]]
        incr moved
    }
    puts [format "eco_shift: round %d, %d paths, %d cells one flavour slower, hold %.1f ps" \
        $round [llength $paths] $moved [sta::worst_slack -min]]
    if {!$moved} break
}
close $swaps

write_db $build_dir/eco.odb
