# ============================================================================
# clock_tree.tcl    Clock tree edits and figures
# ============================================================================

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Rising clock arrival at a pin in ps, midway between early and late. The
# timer searches arrivals only on demand, so the search is brought up to
# date first.
proc clock_arrival_ps {pin_name corner} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    dict for {clock by_corner} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        if {[dict exists $by_corner $corner]} {
            return [expr {[dict get $by_corner $corner] * 1e12}]
        }
    }
    return ""
}

proc clock_of_pin {pin_name} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin $pin_name]
    return [lindex [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]] 0]
}

# Puts a buffer between a net and all its loads. Its output net takes a
# name of its own, since a Verilog netlist cannot give a net and an
# instance the same name.
proc insert_clock_buffer {net master_name name location} {
    set block   [ord::get_db_block]
    set master  [[ord::get_db] findMaster $master_name]
    set inst    [odb::dbInst_create $block $master $name]
    set out_net [odb::dbNet_create $block ${name}_out]
    $out_net setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $out_net
        }
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out_net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}

# Registers and partitions that drive a macro's inputs, as clock pin names
# with the partition's internal insertion to add. On a two-port macro the
# inputs of a port share the prefix of its clock pin (w for wclk).
proc input_drivers {inst clock_pin corner} {
    global partition_insertion partition_clock_pin
    set prefix [string range $clock_pin 0 end-3]
    set found [dict create]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {![string match $prefix* [[$iterm getMTerm] getName]]} continue
        if {[[$iterm getMTerm] getName] eq $clock_pin} continue
        lappend nets [$iterm getNet]
    }
    set seen [dict create]
    for {set hop 0} {$hop < 6 && [llength $nets] > 0} {incr hop} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            dict set seen [$net getName] 1
            set driver [net_driver $net]
            if {$driver eq ""} continue
            set source [$driver getInst]
            set master [$source getMaster]
            if {[$master isBlock]} {
                set mean [lindex [dict get $partition_insertion $corner] 1]
                dict set found "[$source getName]/$partition_clock_pin" $mean
                continue
            }
            if {[$source findITerm CLK] ne "NULL"} {
                dict set found "[$source getName]/CLK" 0
                continue
            }
            foreach input [$source getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next [$input getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

proc driver_arrival_ps {drivers corner} {
    set times {}
    dict for {pin extra} $drivers {
        set arrival [clock_arrival_ps $pin $corner]
        if {$arrival ne ""} {
            lappend times [expr {$arrival + $extra}]
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Insertion and skew of each clock over its registers and partitions, and
# the lead of each memory clock pin over its drivers, by corner
proc clock_report {path} {
    global corners memory_clock_pins partition_insertion partition_views partition_clock_pin
    set block [ord::get_db_block]
    set report [open $path w]

    set spans [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin by_corner} $pins {
            dict for {corner time} $by_corner {
                set key [list $clock $corner]
                dict lappend spans $key [expr {$time * 1e12}]
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $partition_views} continue
        set pin "[$inst getName]/$partition_clock_pin"
        set clock [clock_of_pin $pin]
        foreach corner $corners {
            set arrival [clock_arrival_ps $pin $corner]
            lassign [dict get $partition_insertion $corner] low mean high
            dict set inside [list $clock $corner] [list [expr {$arrival + $low}] [expr {$arrival + $high}]]
            puts $report [format "%-24s %-3s pin %6.1f ps, registers inside %6.1f to %6.1f ps" \
                $pin $corner $arrival [expr {$arrival + $low}] [expr {$arrival + $high}]]
        }
    }

    foreach key [lsort [dict keys $spans]] {
        set times [dict get $spans $key]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        if {[info exists inside] && [dict exists $inside $key]} {
            set low  [expr {min($low, [lindex [dict get $inside $key] 0])}]
            set high [expr {max($high, [lindex [dict get $inside $key] 1])}]
        }
        puts $report [format "%-24s %-3s insertion %6.1f ps, skew %6.1f ps, top registers %6.1f ps mean, %d" \
            {*}$key $high [expr {$high - $low}] $mean [llength $times]]
    }

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $memory_clock_pins $master]} continue
        foreach clock_pin [dict get $memory_clock_pins $master] {
            set pin "[$inst getName]/$clock_pin"
            foreach corner $corners {
                set arrival [clock_arrival_ps $pin $corner]
                set drivers [driver_arrival_ps [input_drivers $inst $clock_pin $corner] $corner]
                if {$arrival eq "" || $drivers eq ""} continue
                puts $report [format "%-24s %-3s ahead %6.1f ps (pin %6.1f, drivers %6.1f)" \
                    $pin $corner [expr {$drivers - $arrival}] $arrival $drivers]
            }
        }
    }
    close $report
}

# ----------------------------------------------------------------------------
# Designed trees
# ----------------------------------------------------------------------------
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc load_centroid {net} {
    set xs {}
    set ys {}
    foreach iterm [net_loads $net] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The clock mux of a port is the only load of its pin. It is given a
# stronger drive and fixed just inside the core beside the pin, so that the
# pin wire stays short. Returns the mux output net.
proc clock_mux_at_pin {port master_name} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set bterm [$block findBTerm $port]
    set loads [net_loads [$bterm getNet]]
    if {[llength $loads] != 1} {
        error "clock port $port has [llength $loads] loads, expected its mux alone"
    }
    set mux [[lindex $loads 0] getInst]
    $mux swapMaster [[ord::get_db] findMaster $master_name]

    set box    [$bterm getBBox]
    set margin [ord::microns_to_dbu 2.0]
    set x [expr {min(max([$box xMin], [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max([$box yMin], [$core yMin] + $margin), [$core yMax] - $margin)}]
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED

    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

# Repeaters from the mux toward the centroid of the clock's loads, the
# first at the mux and the last at the given share of the way. Returns the
# net that the tree builder starts from.
proc clock_trunk {net count master_name prefix {reach 1.0}} {
    set driver [[net_driver $net] getInst]
    lassign [$driver getLocation] x0 y0
    lassign [load_centroid $net] x1 y1
    for {set stage 0} {$stage < $count} {incr stage} {
        set share [expr {$count > 1 ? $reach * double($stage) / ($count - 1) : 0.0}]
        set x [expr {int($x0 + ($x1 - $x0) * $share)}]
        set y [expr {int($y0 + ($y1 - $y0) * $share)}]
        insert_clock_buffer $net $master_name ${prefix}_$stage [list $x $y]
        set net [[ord::get_db_block] findNet ${prefix}_${stage}_out]
    }
    return $net
}

# SRAM clock pins are taken off the tree before it is built, and hung on it
# afterwards at their scheduled offsets.
proc detach_clock_pins {net patterns} {
    set detached {}
    foreach iterm [net_loads $net] {
        set name [iterm_name $iterm]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend detached $iterm
                $iterm disconnect
                break
            }
        }
    }
    return $detached
}

# Each detached pin gets a buffer of its own beside it, so that its load
# stays off the tree. The buffer hangs on the tree net near the pin whose
# driver output arrives closest to the clock's mean register arrival plus
# the scheduled offset, less the buffer's delay and 0.1 ps per um of wire.
# Arrivals are all read before the first buffer goes in, since every
# connection retimes the design.
proc hang_clock_pins {detached corner reach_um master_name buffer_ps} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set reach  [ord::microns_to_dbu $reach_um]

    set means [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set times {}
        dict for {pin by_corner} $pins {
            lappend times [expr {[dict get $by_corner $corner] * 1e12}]
        }
        dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }

    set taps [dict create]
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] && ![string match clock_trunk_* [$inst getName]]
            && ![string match clock_branch_* [$inst getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} continue
        set arrival [clock_arrival_ps [iterm_name $output] $corner]
        if {$arrival eq ""} continue
        dict lappend taps [clock_of_pin [iterm_name $output]] [list [$output getNet] {*}[$inst getLocation] $arrival]
    }

    set count 0
    dict for {key iterms} $detached {
        lassign $key clock_name offset_ps
        set target [expr {[dict get $means $clock_name] + $offset_ps - $buffer_ps}]
        foreach iterm $iterms {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set best ""
            set best_error 1e9
            foreach tap [dict get $taps $clock_name] {
                lassign $tap net tap_x tap_y arrival
                set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
                if {$distance > $reach} continue
                set error [expr {abs($arrival + 0.1 * [ord::dbu_to_microns $distance] - $target)}]
                if {$error < $best_error} {
                    set best $net
                    set best_error $error
                }
            }
            if {$best eq ""} {
                error "no $clock_name tree net within $reach_um um of [iterm_name $iterm]"
            }

            set name    clock_offset_$count
            dict set ::offset_schedule $name [list $clock_name $offset_ps]
            set buffer  [odb::dbInst_create $block $master $name]
            set out_net [odb::dbNet_create $block ${name}_out]
            $out_net setSigType CLOCK
            [$buffer findITerm A] connect $best
            [$buffer findITerm Y] connect $out_net
            $iterm connect $out_net
            $buffer setLocation [expr {$x - [ord::microns_to_dbu 3.0]}] $y
            $buffer setPlacementStatus PLACED
            incr count
            puts [format "hang %-28s by %-16s on %-44s target %6.1f ps" [iterm_name $iterm] $name [$best getName] $target]
        }
    }
}

# The first choice rests on arrivals read before any buffer went in, and
# each hung buffer and its wire slow the net that it hangs on (run T9: the
# bin power pins came 37 ps late at the end of the tree stage instead of
# 20 ps early). Each round reads every offset on the finished tree and
# moves a buffer that is more than 5 ps off to the net within reach that
# makes up the difference, at 0.1 ps per um of wire. Moves also retime the
# nets that they join, so the connections of the round with the smallest
# sum of errors are kept at the end.
proc correct_offsets {corner reach_um rounds} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $reach_um]
    set best_total 1e9
    set best_nets [dict create]
    for {set round 0} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set means [dict create]
        dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
            set times {}
            dict for {pin by_corner} $pins {
                lappend times [expr {[dict get $by_corner $corner] * 1e12}]
            }
            dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }

        set errors [dict create]
        set worst 0.0
        set total 0.0
        dict for {name entry} $::offset_schedule {
            lassign $entry clock_name offset_ps
            set buffer [$block findInst $name]
            set pin    [lindex [net_loads [[$buffer findITerm Y] getNet]] 0]
            set error  [expr {[clock_arrival_ps [iterm_name $pin] $corner] - [dict get $means $clock_name] - $offset_ps}]
            dict set errors $name $error
            set worst [expr {max($worst, abs($error))}]
            set total [expr {$total + abs($error)}]
            puts [format "offsets: %-16s %-26s on %-44s %6.1f ps off" $name [iterm_name $pin] \
                [[[$buffer findITerm A] getNet] getName] $error]
        }
        puts [format "offsets: round %d, worst error %.1f ps, sum %.1f ps" $round $worst $total]
        if {$total < $best_total} {
            set best_total $total
            set best_nets [dict create]
            dict for {name error} $errors {
                dict set best_nets $name [[[$block findInst $name] findITerm A] getNet]
            }
        }
        if {$round == $rounds} break

        set taps [dict create]
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]] && ![string match clock_trunk_* [$inst getName]]
                && ![string match clock_branch_* [$inst getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL"} continue
            set arrival [clock_arrival_ps [iterm_name $output] $corner]
            if {$arrival eq ""} continue
            dict lappend taps [clock_of_pin [iterm_name $output]] [list [$output getNet] {*}[$inst getLocation] $arrival]
        }

        set moved 0
        dict for {name error} $errors {
            if {abs($error) <= 5.0} continue
            set buffer [$block findInst $name]
            set input  [$buffer findITerm A]
            set clock_name [lindex [dict get $::offset_schedule $name] 0]
            set wanted [expr {[clock_arrival_ps [iterm_name $input] $corner] - $error}]
            lassign [$buffer getLocation] x y
            set best ""
            set best_error [expr {abs($error)}]
            foreach tap [dict get $taps $clock_name] {
                lassign $tap net tap_x tap_y arrival
                set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
                if {$distance > $reach} continue
                set miss [expr {abs($arrival + 0.1 * [ord::dbu_to_microns $distance] - $wanted)}]
                if {$miss < $best_error - 5.0} {
                    set best $net
                    set best_error $miss
                }
            }
            if {$best ne "" && $best ne [$input getNet]} {
                $input disconnect
                $input connect $best
                incr moved
            }
        }
        puts "offsets: round $round, $moved buffers moved"
        if {!$moved} break
    }

    dict for {name net} $best_nets {
        set input [[$block findInst $name] findITerm A]
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
        }
    }
    estimate_parasitics -placement
    puts [format "offsets: kept the connections with a sum of errors of %.1f ps" $best_total]
}

# A pin that stays early beyond the tolerance has no later net within
# reach (run T11: capture buffer 3's write clock, 49 ps early, whose later
# branch repeaters stand 175 um away). Delay buffers go in ahead of its
# offset buffer, one for each step of the error. Every error is read
# before the first buffer goes in: a delay buffer joins a tree net that has
# no estimate for it until the next estimate_parasitics, and the pins below
# that net then read early. In run T20 the one on u_power2's clock, on a
# level-2 net, made both capture buffer read clocks under it read 12 and
# 28 ps earlier than the correction had left them, and they got three delay
# buffers that they did not need (u_capbuf1's read clock +8.0 ps on the
# extracted wires, against -60 to -10).
proc delay_early_offsets {corner master_name step_ps tolerance_ps} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set means [register_means $corner]
    set errors [dict create]
    dict for {name entry} $::offset_schedule {
        dict set errors $name [offset_error $name $means $corner]
    }
    dict for {name entry} $::offset_schedule {
        set buffer [$block findInst $name]
        set input  [$buffer findITerm A]
        set pin    [lindex [net_loads [[$buffer findITerm Y] getNet]] 0]
        set error  [dict get $errors $name]
        if {$error >= -$tolerance_ps / 2.0} continue
        set count [expr {int(round(-$error / $step_ps))}]
        set net [$input getNet]
        for {set stage 0} {$stage < $count} {incr stage} {
            set delay   [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_delay_$stage]
            set out_net [odb::dbNet_create $block ${name}_delay_${stage}_out]
            $out_net setSigType CLOCK
            [$delay findITerm A] connect $net
            [$delay findITerm Y] connect $out_net
            $delay setLocation {*}[$buffer getLocation]
            $delay setPlacementStatus PLACED
            set net $out_net
        }
        $input disconnect
        $input connect $net
        puts [format "offsets: %s on %s %.1f ps early, %d delay buffers" $name [iterm_name $pin] [expr {-$error}] $count]
    }
    estimate_parasitics -placement
    set means [register_means $corner]
    dict for {name entry} $::offset_schedule {
        puts [format "offsets: %-16s %6.1f ps off after the delay buffers" $name [offset_error $name $means $corner]]
    }
}

# ----------------------------------------------------------------------------
# Far register groups
# ----------------------------------------------------------------------------
# The loads of a net north of a given height move to a branch of their own,
# which a chain of repeaters carries from the tap up the channel beside the
# partition and across to the middle of the group. Returns the branch net,
# which the tree builder then starts from like a tap.
proc clock_branch {tap_net height channel_x master_name spacing_um prefix} {
    set block [ord::get_db_block]
    set far {}
    foreach iterm [net_loads $tap_net] {
        lassign [[$iterm getInst] getLocation] x y
        if {$y > $height} {
            lappend far $iterm
        }
    }
    if {![llength $far]} {
        return ""
    }

    set xs {}
    set ys {}
    foreach iterm $far {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x1 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y1 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [[[net_driver $tap_net] getInst] getLocation] x0 y0

    # Repeater points along the path tap, up the channel, across
    set spacing [ord::microns_to_dbu $spacing_um]
    set corners [list [list $x0 $y0] [list $channel_x $y0] [list $channel_x $y1] [list $x1 $y1]]
    set points {}
    set carry 0
    foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
        lassign $start sx sy
        lassign $end ex ey
        set length [expr {abs($ex - $sx) + abs($ey - $sy)}]
        for {set at [expr {$spacing - $carry}]} {$at <= $length} {incr at $spacing} {
            set share [expr {double($at) / $length}]
            lappend points [list [expr {int($sx + ($ex - $sx) * $share)}] [expr {int($sy + ($ey - $sy) * $share)}]]
        }
        set carry [expr {($carry + $length) % $spacing}]
    }
    lappend points [list $x1 $y1]

    set branch_net [odb::dbNet_create $block ${prefix}_in]
    $branch_net setSigType CLOCK
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $branch_net
    }
    # The head takes the clock ahead of the tap's repeater, so that the
    # builder does not take it for a sink of the tap's tree.
    set trunk [[net_driver $tap_net] getInst]
    set head [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_head]
    [$head findITerm A] connect [[$trunk findITerm A] getNet]
    [$head findITerm Y] connect $branch_net
    $head setLocation $x0 $y0
    $head setPlacementStatus PLACED

    set net $branch_net
    set stage 0
    foreach point $points {
        insert_clock_buffer $net $master_name ${prefix}_$stage $point
        set net [$block findNet ${prefix}_${stage}_out]
        incr stage
    }
    return $net
}

# Delay buffers ahead of the early parts of a clk_rx tree (the branch, the
# registers at the tap, the partition pin) until each arrives with the
# latest, at the slow corner. The partition counts with its pin arrival
# plus its own mean insertion.
proc balance_branch {prefix branch_name tap_name clock_name corner master_name step_ps} {
    global partition_insertion partition_views partition_clock_pin
    set block [ord::get_db_block]
    set head  [$block findInst ${prefix}_head]
    set tap_net [$block findNet $tap_name]
    set near {}
    set far  {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm CLK] eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
        set pin "[$inst getName]/CLK"
        set source [clock_source_net [[$inst findITerm CLK] getNet]]
        if {$source ne "" && [$source getName] eq $branch_name} {
            lappend far $pin
        } elseif {[clock_of_pin $pin] eq $clock_name} {
            lappend near $pin
        }
    }
    if {![llength $near] || ![llength $far]} {
        error "branch $prefix: [llength $near] registers at the tap, [llength $far] on the branch"
    }

    # The parts and the load pin on the tap net that leads to each
    set parts [dict create]
    dict set parts branch [list [mean_arrival $far $corner] [$head findITerm A]]
    foreach iterm [net_loads $tap_net] {
        set inst [$iterm getInst]
        if {[$inst getName] eq [$head getName]} continue
        set partition [partition_below $iterm]
        if {$partition ne ""} {
            set inside [lindex [dict get $partition_insertion $corner] 1]
            set arrival [expr {[clock_arrival_ps "[$partition getName]/$partition_clock_pin" $corner] + $inside}]
            dict set parts partition [list $arrival $iterm]
        } else {
            dict set parts registers [list [mean_arrival $near $corner] $iterm]
        }
    }
    set latest 0.0
    dict for {part entry} $parts {
        set latest [expr {max($latest, [lindex $entry 0])}]
    }

    set message [format "balance %-24s" $prefix]
    dict for {part entry} $parts {
        lassign $entry arrival iterm
        set count [expr {int(round(($latest - $arrival) / $step_ps))}]
        append message [format " %s %.1f ps +%d," $part $arrival $count]
        set net [$iterm getNet]
        for {set stage 0} {$stage < $count} {incr stage} {
            set name    ${prefix}_${part}_delay_$stage
            set delay   [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
            set out_net [odb::dbNet_create $block ${name}_out]
            $out_net setSigType CLOCK
            [$delay findITerm A] connect $net
            [$delay findITerm Y] connect $out_net
            $delay setLocation {*}[[$iterm getInst] getLocation]
            $delay setPlacementStatus PLACED
            set net $out_net
        }
        if {$count > 0} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    puts [string trimright $message ,]
}

# The partition that a clock load leads to through buffers, if any
proc partition_below {iterm} {
    global partition_views
    set pending [list $iterm]
    while {[llength $pending]} {
        set pending [lassign $pending load]
        set inst [$load getInst]
        if {[lsearch $partition_views [[$inst getMaster] getName]] >= 0} {
            return $inst
        }
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
            lappend pending {*}[net_loads $out]
        }
    }
    return ""
}

# The net that a register's clock comes from, above the tree's buffers
proc clock_source_net {net} {
    for {set hop 0} {$hop < 12} {incr hop} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc mean_arrival {pins corner} {
    set times {}
    foreach pin $pins {
        set arrival [clock_arrival_ps $pin $corner]
        if {$arrival ne ""} {
            lappend times $arrival
        }
    }
    if {![llength $times]} {
        error "no clock arrival at [lindex $pins 0] and [expr {[llength $pins] - 1}] more"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------
# scan_clk reaches every domain's clock mux through one gate (with
# test_mode). Placement buffers its net as plain logic, which left the nine
# muxes 0.22 to 0.57 ns apart (run T6f). The net is rebuilt as a star: the
# gate beside the pin, a trunk of repeaters to the middle of the muxes and
# a chain of repeaters from there to each mux. Returns the mux pins.
proc scan_clock_star {port master_name spacing_um prefix} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set bterm [$block findBTerm $port]
    set spacing [ord::microns_to_dbu $spacing_um]

    # Port buffer and gate
    set port_loads [net_loads [$bterm getNet]]
    if {[llength $port_loads] != 1} {
        error "scan clock $port has [llength $port_loads] loads, expected its port buffer"
    }
    set port_buffer [[lindex $port_loads 0] getInst]
    set gate_loads [net_loads [[$port_buffer findITerm Y] getNet]]
    if {[llength $gate_loads] != 1} {
        error "scan clock $port buffer has [llength $gate_loads] loads, expected the gate"
    }
    set gate [[lindex $gate_loads 0] getInst]

    # Mux pins below the placement buffers, which are removed
    set star_net [[net_driver_of_inst $gate] getNet]
    set pending [net_loads $star_net]
    set mux_pins {}
    while {[llength $pending]} {
        set pending [lassign $pending load]
        set inst [$load getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set out_net [[$inst findITerm Y] getNet]
            lappend pending {*}[net_loads $out_net]
            foreach iterm [net_loads $out_net] {
                $iterm disconnect
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out_net
        } else {
            lappend mux_pins $load
        }
    }
    foreach iterm $mux_pins {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $star_net
    }

    set box    [$bterm getBBox]
    set margin [ord::microns_to_dbu 2.0]
    set x [expr {min(max([$box xMin], [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max([$box yMin], [$core yMin] + $margin), [$core yMax] - $margin)}]
    foreach inst [list $port_buffer $gate] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }

    # Trunk to the middle of the muxes
    lassign [load_centroid $star_net] hub_x hub_y
    set length [expr {abs($hub_x - $x) + abs($hub_y - $y)}]
    set hub_net [clock_trunk $star_net [expr {max(1, $length / $spacing)}] $master_name ${prefix}_trunk]
    set hub [[net_driver $hub_net] getInst]
    lassign [$hub getLocation] hub_x hub_y

    # One chain a mux, across first and then up or down
    set count 0
    foreach iterm $mux_pins {
        lassign [[$iterm getInst] getLocation] mux_x mux_y
        set corners [list [list $hub_x $hub_y] [list $mux_x $hub_y] [list $mux_x $mux_y]]
        set points {}
        set carry 0
        foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
            lassign $start sx sy
            lassign $end ex ey
            set length [expr {abs($ex - $sx) + abs($ey - $sy)}]
            if {$length == 0} continue
            for {set at [expr {$spacing - $carry}]} {$at <= $length} {incr at $spacing} {
                set share [expr {double($at) / $length}]
                lappend points [list [expr {int($sx + ($ex - $sx) * $share)}] [expr {int($sy + ($ey - $sy) * $share)}]]
            }
            set carry [expr {($carry + $length) % $spacing}]
        }
        lappend points [list $mux_x $mux_y]

        set net_name ${prefix}_${count}_in
        set net [odb::dbNet_create $block $net_name]
        $iterm disconnect
        $iterm connect $net
        set head [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_${count}_head]
        [$head findITerm A] connect $hub_net
        [$head findITerm Y] connect $net
        $head setLocation $hub_x $hub_y
        $head setPlacementStatus PLACED
        set stage 0
        foreach point $points {
            insert_clock_buffer $net $master_name ${prefix}_${count}_$stage $point
            set net [$block findNet ${prefix}_${count}_${stage}_out]
            incr stage
        }
        incr count
    }
    foreach net [$block getNets] {
        if {[string match ${prefix}_* [$net getName]]} {
            $net setSigType SIGNAL
        }
    }
    return $mux_pins
}

proc net_driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Delay buffers ahead of each mux pin of the star until every domain's
# registers see scan_clk at the same mean time, at the slow corner. The
# arrivals come from a probe clock on the scan pin, which is removed again.
proc balance_scan_star {port mux_pins corner master_name step_ps prefix} {
    set block [ord::get_db_block]
    create_clock -name scan_probe -period 10000 [get_ports $port]
    set_propagated_clock [get_clocks scan_probe]
    estimate_parasitics -placement

    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $latencies scan_probe]} {
        error "scan clock probe reaches no register"
    }
    set probe [dict get $latencies scan_probe]
    set means [dict create]
    foreach iterm $mux_pins {
        # The domain is the clock whose pin drives the mux's other inputs
        set domain ""
        foreach input [[$iterm getInst] getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            foreach other [[$input getNet] getBTerms] {
                if {[$other getName] ne $port && [dict exists $latencies [$other getName]]} {
                    set domain [$other getName]
                }
            }
        }
        if {$domain eq ""} {
            error "no clock domain found behind [iterm_name $iterm]"
        }
        set times {}
        dict for {pin by_corner} [dict get $latencies $domain] {
            if {[dict exists $probe $pin $corner]} {
                lappend times [expr {[dict get $probe $pin $corner] * 1e12}]
            }
        }
        if {![llength $times]} {
            error "scan clock reaches no register of $domain"
        }
        dict set means [iterm_name $iterm] [list $iterm $domain [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    set latest 0.0
    dict for {name entry} $means {
        set latest [expr {max($latest, [lindex $entry 2])}]
    }

    set count 0
    dict for {name entry} $means {
        lassign $entry iterm domain arrival
        set stages [expr {int(round(($latest - $arrival) / $step_ps))}]
        puts [format "scan star %-8s %-14s %6.1f ps +%d" $domain $name $arrival $stages]
        set net [$iterm getNet]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set name    ${prefix}_delay_${count}_$stage
            set delay   [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
            set out_net [odb::dbNet_create $block ${name}_out]
            [$delay findITerm A] connect $net
            [$delay findITerm Y] connect $out_net
            $delay setLocation {*}[[$iterm getInst] getLocation]
            $delay setPlacementStatus PLACED
            set net $out_net
        }
        if {$stages > 0} {
            $iterm disconnect
            $iterm connect $net
        }
        incr count
    }
    delete_clock [get_clocks scan_probe]

    # Supplies first, since global_connect passes over dont_touch cells
    global_connect

    # Repair leaves the star as built
    foreach net [$block getNets] {
        if {[string match ${prefix}_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    foreach inst [$block getInsts] {
        if {[string match ${prefix}_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# ----------------------------------------------------------------------------
# Leaves on the extracted tree
# ----------------------------------------------------------------------------
# The leaf buffers of the tree builder, the stray registers' buffers and the
# split leaves below, each as instance -> register clock pin names
proc clock_leaves {clock} {
    set block  [ord::get_db_block]
    set leaves [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_leaf_* $name] && ![string match clock_stray_* $name]
            && ![string match clock_leaf_split_* $name]} continue
        set pins {}
        foreach iterm [net_loads [[$inst findITerm Y] getNet]] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match SDF* $master] || [string match DFF* $master]} {
                lappend pins [iterm_name $iterm]
            }
        }
        if {![llength $pins] || [clock_of_pin [lindex $pins 0]] ne $clock} continue
        dict set leaves $name $pins
    }
    return $leaves
}

# Earliest and latest clock arrival (ps) over pins at a corner, as
# clock_arrival_ps reads them, with the search brought up to date once
proc arrival_range {pins corner} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin_name $pins {
        set pin [sta::find_pin $pin_name]
        set arrival ""
        if {$pin ne "NULL" && $pin ne ""} {
            dict for {clock by_corner} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
                if {[dict exists $by_corner $corner]} {
                    set arrival [expr {[dict get $by_corner $corner] * 1e12}]
                    break
                }
            }
        }
        if {$arrival eq ""} {
            error "no clock arrival at $pin_name"
        }
        lappend times $arrival
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Worst slew (ps) over pins, at the corners loaded
proc worst_slew_ps {pins} {
    set worst 0.0
    foreach pin $pins {
        set slew [get_property [get_pins $pin] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# The skew of a clock's registers is brought within a window on the
# extracted delays. Every leaf with a register clocked earlier than the
# latest register less the window takes its buffer one threshold flavour
# slower (SLVT to LVT, LVT to RVT), all such leaves at once in a step, and
# a leaf whose registers then come later than the latest, or whose clock
# slew exceeds the limit, takes its step back. Two steps are taken, and
# then the same two for the buffers one level up, which drive leaves, for
# the registers that the leaves leave early. A leaf over the slew limit,
# which the eco stage splits, may not take a step that adds to its slew;
# the buffers above it may. The footprint and pins stay,
# so no wire changes. Writes a line a buffer moved and returns the latest
# and earliest arrival before and after.
proc group_ranges {groups corner} {
    set ranges [dict create]
    dict for {name pins} $groups {
        dict set ranges $name [arrival_range $pins $corner]
    }
    return $ranges
}

proc balance_leaves {clock corner window slew_limit report} {
    global swapped
    set block  [ord::get_db_block]
    set leaves [clock_leaves $clock]
    set parents [dict create]
    dict for {name pins} $leaves {
        set driver [net_driver [[[$block findInst $name] findITerm A] getNet]]
        if {$driver eq ""} continue
        set parent [[$driver getInst] getName]
        if {![string match clkbuf_* $parent] || [string match clkbuf_leaf_* $parent]} continue
        if {![dict exists $parents $parent]} {
            dict set parents $parent {}
        }
        dict set parents $parent [concat [dict get $parents $parent] $pins]
    }
    set ranges [group_ranges $leaves $corner]
    set latest [tcl::mathfunc::max {*}[lmap {name range} $ranges {lindex $range 1}]]
    set before [tcl::mathfunc::min {*}[lmap {name range} $ranges {lindex $range 0}]]
    set floor  [expr {$latest - $window}]
    # An instance moved once keeps its entry in the swap list when a later
    # step is taken back
    set moved [dict create]
    foreach group [list $leaves $parents] {
        foreach step {1 2} {
            set ranges [group_ranges $group $corner]
            set tried [dict create]
            set slews [dict create]
            dict for {name range} $ranges {
                if {[lindex $range 0] >= $floor} continue
                dict set slews $name [worst_slew_ps [dict get $group $name]]
            }
            dict for {name range} $ranges {
                if {[lindex $range 0] >= $floor} continue
                set inst [$block findInst $name]
                set was  [[$inst getMaster] getName]
                set flavour [expr {[string match *_SL $was] ? "L" : ([string match *_L $was] ? "R" : "")}]
                if {$flavour ne "" && [swap_flavour $inst $flavour]} {
                    dict set tried $name $was
                }
            }
            if {![dict size $tried]} continue
            set after_step [group_ranges $group $corner]
            dict for {name was} $tried {
                lassign [dict get $ranges $name] low high
                lassign [dict get $after_step $name] new_low new_high
                set slew [worst_slew_ps [dict get $group $name]]
                set inst [$block findInst $name]
                # A leaf already over the slew limit is split afterwards
                # (leaf_splits); a step may not add to its slew
                set slew_bound [expr {max($slew_limit, [dict get $slews $name] + 1.0)}]
                if {$new_high > $latest || $new_low <= $low || $slew > $slew_bound} {
                    $inst swapMaster [[ord::get_db] findMaster $was]
                    if {![dict exists $moved $name]} {
                        dict unset swapped $name
                    }
                    puts $report [format "%-44s %-26s kept, %6.1f..%6.1f ps would go to %6.1f..%6.1f ps, slew %4.1f ps" \
                        $name $was $low $high $new_low $new_high $slew]
                    continue
                }
                dict set moved $name 1
                puts $report [format "%-44s %-26s to %-26s %6.1f..%6.1f ps to %6.1f..%6.1f ps, slew %4.1f ps" \
                    $name $was [[$inst getMaster] getName] $low $high $new_low $new_high $slew]
            }
        }
    }
    set ranges [group_ranges $leaves $corner]
    set after_high [tcl::mathfunc::max {*}[lmap {name range} $ranges {lindex $range 1}]]
    set after_low  [tcl::mathfunc::min {*}[lmap {name range} $ranges {lindex $range 0}]]
    return [list $latest $before $after_low $after_high]
}

# Leaves whose clock slew at a register exceeds the limit, each with the
# part of its registers to go on a leaf buffer of their own: the sinks are
# cut at the widest gap between their locations along the longer side of
# their extent, and the part whose centre lies farther from the buffer
# goes. A line a leaf: {leaf x y {pins}}, with the part's centre in
# database units.
proc leaf_splits {clock slew_limit} {
    set block  [ord::get_db_block]
    set splits {}
    dict for {name pins} [clock_leaves $clock] {
        if {[worst_slew_ps $pins] <= $slew_limit} continue
        set inst [$block findInst $name]
        set sinks {}
        foreach pin $pins {
            set slash [string last / $pin]
            lassign [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] getLocation] x y
            lappend sinks [list $x $y $pin]
        }
        set xs [lmap s $sinks {lindex $s 0}]
        set ys [lmap s $sinks {lindex $s 1}]
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$dx >= $dy ? 0 : 1}]
        set sorted [lsort -integer -index $axis $sinks]
        set cut 1
        set widest -1
        for {set k 1} {$k < [llength $sorted]} {incr k} {
            set gap [expr {[lindex $sorted $k $axis] - [lindex $sorted [expr {$k - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $k
            }
        }
        lassign [$inst getLocation] driver_x driver_y
        set best ""
        foreach part [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] {
            set cx [expr {[tcl::mathop::+ {*}[lmap s $part {lindex $s 0}]] / [llength $part]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap s $part {lindex $s 1}]] / [llength $part]}]
            set distance [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
            if {$best eq "" || $distance > [lindex $best 0]} {
                set best [list $distance $cx $cy [lmap s $part {lindex $s 2}]]
            }
        }
        lappend splits [list $name [lindex $best 1] [lindex $best 2] [lindex $best 3]]
    }
    return $splits
}

# ----------------------------------------------------------------------------
# Leaf splits
# ----------------------------------------------------------------------------
# The listed registers of a leaf go to a new leaf buffer of the same cell,
# or of the given flavour, at their centre, driven from the leaf's own input
# net, so that they stay at the depth of the other leaves. Returns the new
# buffer and the nets to route again.
proc split_leaf {leaf_name x y pins name {flavour ""}} {
    set block  [ord::get_db_block]
    set leaf   [$block findInst $leaf_name]
    if {$leaf eq "NULL"} {
        error "no leaf $leaf_name"
    }
    set in_net  [[$leaf findITerm A] getNet]
    set out_net [[$leaf findITerm Y] getNet]
    set master  [$leaf getMaster]
    if {$flavour ne ""} {
        regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] _ASAP7_75t_$flavour twin
        set master [[ord::get_db] findMaster $twin]
        if {$master eq "NULL"} {
            error "no cell $twin"
        }
        $leaf swapMaster $master
    }
    set inst    [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block ${name}_out]
    $new_net setSigType CLOCK
    [$inst findITerm A] connect $in_net
    [$inst findITerm Y] connect $new_net
    foreach pin $pins {
        set slash [string last / $pin]
        set sink  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$sink eq "NULL"} {
            error "no register for $pin"
        }
        set iterm [$sink findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] ne $out_net} {
            error "$pin is not on $leaf_name"
        }
        $iterm disconnect
        $iterm connect $new_net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "split: %d registers of %s go to %s" [llength $pins] $leaf_name $name]
    return [list $inst [list $in_net $out_net $new_net]]
}

# ----------------------------------------------------------------------------
# Offsets on the global routes
# ----------------------------------------------------------------------------
# The schedule of the hung offset buffers, read back from the database
proc offsets_from_db {} {
    global clock_offsets
    set block [ord::get_db_block]
    set ::offset_schedule [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^clock_offset_[0-9]+$} [$inst getName]]} continue
        set pin [iterm_name [lindex [net_loads [[$inst findITerm Y] getNet]] 0]]
        set clock [clock_of_pin $pin]
        foreach entry $clock_offsets {
            lassign $entry pattern clock_pattern offset
            if {[string match $pattern $pin] && [string match $clock_pattern $clock]} {
                dict set ::offset_schedule [$inst getName] [list $clock $offset]
            }
        }
        if {![dict exists $::offset_schedule [$inst getName]]} {
            error "offsets: $pin of [$inst getName] is in no schedule"
        }
    }
}

proc register_means {corner} {
    set means [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set times {}
        dict for {pin by_corner} $pins {
            lappend times [expr {[dict get $by_corner $corner] * 1e12}]
        }
        dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

proc offset_error {name means corner} {
    set buffer [[ord::get_db_block] findInst $name]
    lassign [dict get $::offset_schedule $name] clock_name offset_ps
    set pin [lindex [net_loads [[$buffer findITerm Y] getNet]] 0]
    return [expr {[clock_arrival_ps [iterm_name $pin] $corner] - [dict get $means $clock_name] - $offset_ps}]
}

# Moves a pin to another net on the global routes. When the incremental
# route of the move stops on congestion (GRT-0116), the pin goes back to
# its net, which is routed again, and the move is reported as refused.
proc reconnect_global {iterm net} {
    set start [$iterm getNet]
    global_route -start_incremental
    $iterm disconnect
    $iterm connect $net
    if {[catch {global_route -end_incremental} message]} {
        if {![string match *GRT-0116* $message]} {
            error $message
        }
        puts "offsets: move of [iterm_name $iterm] to [$net getName] not routed ($message), left on [$start getName]"
        global_route -start_incremental
        $iterm disconnect
        $iterm connect $start
        global_route -end_incremental
        estimate_parasitics -global_routing
        return 0
    }
    estimate_parasitics -global_routing
    return 1
}

# Routing moves the offsets that the tree stage set on the placement
# estimate (run T17x's tree: u_state0 at +25.9 ps on the extracted wires,
# against -20 ps). Each offset buffer more than a limit off on the global
# route estimate is tried on the tree nets within reach that the wire model
# of correct_offsets ranks best, each rerouted and timed, and stays on the
# one that brings its offset nearest to the schedule.
proc route_offsets {corner reach_um limit_ps tries} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $reach_um]
    estimate_parasitics -global_routing
    set means [register_means $corner]
    set taps [dict create]
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] && ![string match clock_trunk_* [$inst getName]]
            && ![string match clock_branch_* [$inst getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} continue
        set arrival [clock_arrival_ps [iterm_name $output] $corner]
        if {$arrival eq ""} continue
        dict lappend taps [clock_of_pin [iterm_name $output]] [list [$output getNet] {*}[$inst getLocation] $arrival]
    }
    dict for {name entry} $::offset_schedule {
        set error [offset_error $name $means $corner]
        if {abs($error) <= $limit_ps} continue
        set buffer [$block findInst $name]
        set input  [$buffer findITerm A]
        set start  [$input getNet]
        # A buffer behind delay buffers stays, since moving it would leave
        # them without a load
        if {[string match *_delay_*_out [$start getName]]} continue
        set wanted [expr {[clock_arrival_ps [iterm_name $input] $corner] - $error}]
        lassign [$buffer getLocation] x y
        set ranked {}
        foreach tap [dict get $taps [lindex $entry 0]] {
            lassign $tap net tap_x tap_y arrival
            set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$distance > $reach || $net eq $start} continue
            lappend ranked [list [expr {abs($arrival + 0.1 * [ord::dbu_to_microns $distance] - $wanted)}] $net]
        }
        set best $start
        set best_error $error
        foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {
            set net [lindex $candidate 1]
            if {![reconnect_global $input $net]} continue
            set trial [offset_error $name $means $corner]
            if {abs($trial) < abs($best_error)} {
                set best $net
                set best_error $trial
            }
        }
        if {[$input getNet] ne $best && ![reconnect_global $input $best]} {
            set best [$input getNet]
            set best_error [offset_error $name $means $corner]
        }
        puts [format "offsets: %-16s on %-44s %6.1f ps off, was %6.1f ps on %s" $name [$best getName] \
            $best_error $error [$start getName]]
    }
}

# The eco stage's flavour swaps of branch delay buffers and clock leaves
# move the tree nets that offset buffers hang on and the registers' mean
# (run T20: the clk_rx4 branch's delay buffers went to SLVT, 8 ps earlier,
# and capture buffer 4's write clock, hung on that branch, ended at
# -79.7 ps against -75 to -25). Each offset more than a limit off on the
# extracted wires has its offset buffer, then the delay buffers ahead of
# it, moved one flavour step at a time (SLVT, LVT, RVT: later; the other
# way: earlier), as long as each step brings it nearer the schedule. The
# flavours share one footprint, so no wire changes. Returns the number of
# flavour steps taken; swap_flavour (eco.tcl) records the cells in ::swapped.
proc trim_offsets {corner limit_ps report} {
    set block [ord::get_db_block]
    set flavours {SL L R}
    set count 0
    set means [register_means $corner]
    dict for {name entry} $::offset_schedule {
        set error [offset_error $name $means $corner]
        if {abs($error) <= $limit_ps} {
            puts $report [format "%-16s %6.1f ps off, kept" $name $error]
            continue
        }
        set chain [list [$block findInst $name]]
        for {set stage 0} {[set delay [$block findInst ${name}_delay_$stage]] ne "NULL"} {incr stage} {
            lappend chain $delay
        }
        set before $error
        set moved 0
        foreach inst $chain {
            while {abs($error) > $limit_ps} {
                set was [[$inst getMaster] getName]
                set listed [dict exists $::swapped [$inst getName]]
                if {![regexp {_ASAP7_75t_(SL|L|R)$} $was -> flavour]} break
                set index [expr {[lsearch $flavours $flavour] + ($error < 0 ? 1 : -1)}]
                if {$index < 0 || $index >= [llength $flavours]} break
                if {![swap_flavour $inst [lindex $flavours $index]]} break
                set means [register_means $corner]
                set next [offset_error $name $means $corner]
                if {abs($next) >= abs($error)} {
                    $inst swapMaster [[ord::get_db] findMaster $was]
                    if {!$listed} {
                        dict unset ::swapped [$inst getName]
                    }
                    set means [register_means $corner]
                    break
                }
                set error $next
                incr moved
            }
        }
        incr count $moved
        puts $report [format "%-16s %6.1f ps off, %6.1f ps after %d swaps" $name $before $error $moved]
    }
    return $count
}
