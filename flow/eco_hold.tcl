# ============================================================================
# eco_hold.tcl    Shift-mode hold buffers on the routed database
# ============================================================================

# Shift hold at the ports is repaired before routing on the placement
# estimate (shift_hold.tcl), and the threshold swaps of eco_shift.tcl take
# some more on the extracted delays. The port paths are ruled by the skew
# between the scan clock's branches, which the estimates misjudge: on run
# T11 the global routes read them up to 40 ps off the extracted delays
# either way, the placement estimate some 30 ps better. What the swaps
# leave (run T11e: 11 port paths at SS, worst -10.7 ps into
# u_port0/scan_in[1], and scan_core_in[1] -15.5 ps at FF) needs delay
# that no swap gives. This session reads the extracted delays of the eco
# stage, as sign-off reads them within 2 ps, and puts a chain of hold
# buffers in front of the load pin of each path from an input port whose
# hold slack at SS or FF is under the margin. It places them beside that
# pin and routes the changed nets incrementally. Only port paths are
# taken; the functional budget of each changed path is checked by the
# finish stage and sign-off. Register-to-register paths are left to the
# report.
#
# After a buffer goes in, the session has no wires for the two nets that
# it splits: the wire from the driver still stands in full once routed,
# and the buffer's own wire is short. Both read faster here than they will
# be, so each further round errs on the side of hold.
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

source $flow_dir/clock_tree.tcl

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db    [ord::get_db]
set hold_master [$db findMaster $port_hold_buffer]
if {$hold_master eq "NULL"} {
    error "eco_hold: no cell $port_hold_buffer"
}

# Port paths under the margin: {load pin name} -> slack (ps). A path from
# an input port takes its buffer at its endpoint. A path to an output port
# takes it at the input of the buffer that drives the port, since the
# branch balance can clock an output register well before the scan clock's
# mean (run T23: fec3_sym outputs -3.1 ps at FF, every cell already RVT).
proc short_port_paths {margin} {
    set block [ord::get_db_block]
    set found [dict create]
    set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin]
    foreach path $paths {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set slack [expr {[$path slack] * 1e12}]
        if {[$start is_top_level_port] && ![$end is_top_level_port]} {
            dict set found [get_full_name $end] $slack
        } elseif {![$start is_top_level_port] && [$end is_top_level_port]} {
            set load [port_driver_input [$block findBTerm [get_full_name $end]]]
            if {$load ne ""} {
                dict set found $load $slack
            }
        }
    }
    return $found
}

# Input pin of the one-input cell that drives an output port
proc port_driver_input {bterm} {
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return ""
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inputs {}
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] == 1} {
            set input [lindex $inputs 0]
            return "[string map {[ \\[ ] \\]} [[$input getInst] getName]]/[[$input getMTerm] getName]"
        }
    }
    return ""
}

proc load_iterm {name} {
    set pin   [get_pins $name]
    set inst  [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$iterm eq "NULL"} {
        error "eco_hold: no pin $name in the database"
    }
    return $iterm
}

# The routing set-up of the route stage. The incremental session routes
# what changes between its start and its end.
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
if {[info exists clock_routing_alpha]} {
    set_routing_alpha -clock_nets $clock_routing_alpha
}
global_route -start_incremental

set split [dict create]
# Leaves that eco.tcl found over the clock slew limit: the listed registers
# go to a new leaf buffer of the same cell at their centre, driven from the
# leaf's own input net, so that they stay at the depth of the other leaves.
# Both halves then drive a fraction of the wire, and would come earlier
# than the leaves that the skew balance of eco.tcl moved later (run T16v:
# clkbuf_leaf_114 at SLVT held the earliest registers, 317.4 ps at SS,
# against 326.4 ps for the next): both take the RVT flavour of the cell,
# the slowest step of that balance.
set split_insts {}
set leaf_file $build_dir/eco_leaf.txt
if {![file exists $leaf_file]} {
    error "eco_hold: no $leaf_file"
}
set split_count 0
foreach inst [$block getInsts] {
    if {[string match clock_leaf_split_* [$inst getName]]} {
        incr split_count
    }
}
set in [open $leaf_file]
while {[gets $in line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split_leaf {*}$line clock_leaf_split_$split_count R] inst nets
    incr split_count
    lappend split_insts $inst
    foreach net $nets {
        dict set split [$net getName] $net
    }
}
close $in

# Buffers that drive a slew violator of the eco stage's report, one size
# up, about twice the drive. The routed wires can load a placement buffer
# beyond what the estimate at global route gave (run T23: place2377, a
# BUFx6f at SLVT, 59 loads at 345 ps against 320 ps).
set upsizes {x2 x4 x3 x6f x4 x8 x4f x8 x5 x10 x6f x12f x8 x16f x10 x16f x12 x24 x12f x24}
set resized {}
set in [open $build_dir/eco_drv.rpt]
while {[gets $in line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
    set iterm [load_iterm $name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $split [$net getName]]} continue
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^BUF(x[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour] || ![dict exists $upsizes $size]} {
            puts "eco_hold: slew violator $name, driver [$inst getName] ($master) not resized"
            continue
        }
        set bigger [$db findMaster BUF[dict get $upsizes $size]_$flavour]
        if {$bigger eq "NULL"} {
            error "eco_hold: no cell BUF[dict get $upsizes $size]_$flavour"
        }
        $inst swapMaster $bigger
        lappend resized $inst
        foreach other [$inst getITerms] {
            if {([$other isInputSignal] || [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
                dict set split [[$other getNet] getName] [$other getNet]
            }
        }
        puts "eco_hold: [$inst getName] $master to [$bigger getName] for $name"
    }
}
close $in

set report [open $build_dir/eco_hold.txt w]
puts [format "eco_hold: before, hold %.1f ps" [sta::worst_slack -min]]
set added {}
for {set round 0} {$round < $port_hold_rounds} {incr round} {
    set short [short_port_paths $port_hold_margin]
    if {![dict size $short]} break
    dict for {name slack} $short {
        set iterm [load_iterm $name]
        set net   [$iterm getNet]
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set index [llength $added]
        set inst  [odb::dbInst_create $block $hold_master port_hold_$index]
        set out   [odb::dbNet_create $block port_hold_net_$index]
        $iterm disconnect
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $out
        $iterm connect $out
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend added $inst
        dict set split [$net getName] $net
        puts $report [format "round %d  %-48s %7.1f ps  port_hold_%d" $round $name $slack $index]
    }
    puts [format "eco_hold: round %d, %d port paths under %.0f ps, hold %.1f ps" \
        $round [dict size $short] $port_hold_margin [sta::worst_slack -min]]
}
set left [short_port_paths 0]
dict for {name slack} $left {
    puts $report [format "left     %-48s %7.1f ps" $name $slack]
}
close $report
puts [exec cat $build_dir/eco_hold.txt]
puts [format "eco_hold: %d buffers, %d port paths left under zero, hold %.1f ps" \
    [llength $added] [dict size $left] [sta::worst_slack -min]]

set new_insts [concat $added $split_insts $resized]
if {[llength $new_insts]} {
    # Only the new buffers move: every other placed cell is locked while
    # they are legalized beside their pins.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    global_connect

    # The nets that lost their load pin are routed again, and so are the
    # nets of the pins that an earlier attempt's router found without
    # access point (eco.tcl writes them)
    set access_file $build_dir/eco_hold_access.txt
    if {[file exists $access_file]} {
        set in [open $access_file]
        foreach name [split [string trim [read $in]] \n] {
            set slash [string last / $name]
            set inst_name [string range $name 0 [expr {$slash - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "eco_hold: no instance for pin $name"
            }
            set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco_hold: no net on pin $name"
            }
            dict set split [[$iterm getNet] getName] [$iterm getNet]
            puts "eco_hold: net [[$iterm getNet] getName] of $name routed afresh"
        }
        close $in
    }
    dict for {name net} $split {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set start [clock seconds]
    detailed_route -output_drc $build_dir/eco_hold_drc.rpt -verbose 1
    puts "eco_hold: detailed route [expr {[clock seconds] - $start}] s"
}

write_db $build_dir/eco.odb
