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

# Puts a buffer between a net and all its loads
proc insert_clock_buffer {net master_name name location} {
    set block   [ord::get_db_block]
    set master  [[ord::get_db] findMaster $master_name]
    set inst    [odb::dbInst_create $block $master $name]
    set out_net [odb::dbNet_create $block $name]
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
