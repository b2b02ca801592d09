# ============================================================================
# rehearsal.tcl    Header error flag fix on spare cells, metal only
# ============================================================================

set corners {SS FF}
set ::clock_tree_built 1
set stage_input $::env(START_ODB)
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow load.tcl]

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db    [ord::get_db]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "rehearsal: no instance $name"
    }
    return $inst
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Logic of the fix on the spare kinds
# ----------------------------------------------------------------------------
# Yosys maps the cone onto the gates that every spare cluster holds:
# inverters, NAND2, NOR2, AOI21 and OAI21.
set script [open $build_dir/cone.ys w]
puts $script "read_verilog $eco_dir/rehearsal_cone.v"
puts $script "synth -top rehearsal_cone -flatten -noabc"
puts $script "abc -g NAND,NOR,AOI3,OAI3"
puts $script "opt_clean -purge"
puts $script "write_blif -icells $build_dir/cone.blif"
close $script
exec env TMPDIR=/tmp yosys -q -s $build_dir/cone.ys > $build_dir/cone.log 2>@1

set gate_kinds {
    $_NOT_   {INVx2_ASAP7_75t_L   {A A}             Y}
    $_NAND_  {NAND2x1_ASAP7_75t_L {A A B B}         Y}
    $_NOR_   {NOR2x1_ASAP7_75t_L  {A A B B}         Y}
    $_AOI3_  {AOI21x1_ASAP7_75t_L {A A1 B A2 C B}   Y}
    $_OAI3_  {OAI21x1_ASAP7_75t_L {A A1 B A2 C B}   Y}
}
set gates {}
set aliases [dict create]
set blif [open $build_dir/cone.blif]
set lines [split [read $blif] \n]
close $blif
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\.subckt (\S+) (.*)$} $line -> type pins]} {
        if {![dict exists $gate_kinds $type]} {
            error "rehearsal: cone gate $type has no spare kind"
        }
        set connections [dict create]
        foreach pin $pins {
            lassign [split $pin =] port signal
            dict set connections $port $signal
        }
        lappend gates [list $type $connections]
    } elseif {[regexp {^\.names (\S+) (\S+)$} $line -> from to] && [lindex $lines [expr {$index + 1}]] eq "1 1"} {
        dict set aliases $to $from
    } elseif {[regexp {^\.names (\S+)$} $line -> constant] && $constant ni {$false $true $undef}} {
        error "rehearsal: constant $constant in the cone"
    }
}
puts "rehearsal: cone of [llength $gates] gates"

# ----------------------------------------------------------------------------
# Existing nets the cone reads
# ----------------------------------------------------------------------------
# Timing of the release, on its extracted wires
foreach corner $corners {
    read_spef -corner $corner [file join [file dirname $stage_input] $design.spef]
}
proc timing_net {net} {
    return [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
}
proc setup_slack {net} {
    set path [find_timing_paths -through [timing_net $net] -path_delay max -corner SS -group_path_count 1]
    if {$path eq ""} {
        return ""
    }
    return [get_property $path slack]
}

# A register's QN net may drive buffers that placement or hold repair put
# there, each a copy of the same value. The cone reads the copy with the
# most setup slack at SS; a copy without a timed path is passed over, since
# its paths are not known. On T19x, request_address[7]'s QN has 36.7 ps and
# its hold buffer's copy 693.2 ps (run E2g). Tapped directly, the QN lost
# 42.8 ps to the fix's wire and failed sign-off by 6.1 ps (run E1x). A copy
# within 1 ps of the QN's slack lies on the QN's worst path, and is read
# instead, since a buffer drives the fix's wire at less cost than the
# flop: on T20, request_address[3]'s QN and its one buffer's copy both had
# 26.5 ps; the QN, tapped, then drove 12.4 fF at 159 ps of slew, and its
# path ended at -0.5 ps (run E2).
set register_pins [dict create \
    write_n        {u_cfg_engine.request_write$_DFFE_PP_ QN} \
    error_seen_n   {u_core_regs.header_error_seen$_SDFF_PN0_ QN} \
    reset_stable_n {u_core_reset_sync.stable$_DFF_PN0_ QN}]
for {set bit 0} {$bit < 8} {incr bit} {
    dict set register_pins address_n\[$bit\] [list u_cfg_engine.request_address\[$bit\]\$_DFFE_PP_ QN]
}
set sources [dict create]
set taps [open $build_dir/rehearsal_taps.txt w]
dict for {port entry} $register_pins {
    lassign $entry inst_name pin
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    set best $net
    set best_slack [setup_slack $net]
    if {$best_slack eq ""} {
        error "rehearsal: no timed path through [$net getName], the QN of $inst_name"
    }
    set line [format "%-16s %-44s QN %-8s %8.1f" $port $inst_name [$net getName] $best_slack]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set copy [[$inst findITerm Y] getNet]
        if {$copy eq "NULL"} continue
        set slack [setup_slack $copy]
        if {$slack eq ""} {
            append line [format "  %s %s untimed" [$inst getName] [$copy getName]]
            continue
        }
        append line [format "  %s %s %.1f" [$inst getName] [$copy getName] $slack]
        if {$slack > $best_slack || ($best eq $net && $slack >= $best_slack - 1.0)} {
            set best $copy
            set best_slack $slack
        }
    }
    puts $taps "$line  -> [$best getName]"
    puts "rehearsal: $port reads [$best getName], [format %.1f $best_slack] ps setup slack at SS"
    dict set sources $port $best
}
close $taps

# The cut: rdata[16]'s QN at the one gate on its way to reply_word[16].
# Its other loads (the register's own hold and the scan chain) keep it.
set read_register  [find_inst {u_core_regs.rdata[16]$_DFFE_PP_}]
set reply_register [find_inst {u_cfg_engine.reply_word[16]$_SDFFE_PN0P_}]
set reply_cone [dict create]
set todo [list [[$reply_register findITerm D] getNet]]
while {[llength $todo] > 0} {
    set net  [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [dict exists $reply_cone [$inst getName]]} continue
        dict set reply_cone [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend todo [$input getNet]
            }
        }
    }
}
set cut_net [[$read_register findITerm QN] getNet]
set cut_pins {}
foreach iterm [$cut_net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $reply_cone [[$iterm getInst] getName]]} {
        lappend cut_pins $iterm
    }
}
if {[llength $cut_pins] != 1} {
    error "rehearsal: [llength $cut_pins] loads of [$cut_net getName] on the reply path, expected one"
}
set cut_pin [lindex $cut_pins 0]
dict set sources read_data_n $cut_net
puts "rehearsal: cut [[$cut_pin getInst] getName]/[[$cut_pin getMTerm] getName] from [$cut_net getName]"

# Paths through the cut net before the fix
set cut_timing_net [timing_net $cut_net]
foreach {corner delay} {SS max FF min} {
    set path [find_timing_paths -through $cut_timing_net -path_delay $delay -corner $corner -group_path_count 1]
    puts [format "rehearsal: before, %s %s slack %.1f ps at %s" $corner $delay [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# The spare flop goes nearest the registers whose values set it and the gate
# that reads it; then each gate, in order from the inputs, takes the free
# spare of its kind nearest the mean of the cells that drive its inputs and
# of the cell that its output feeds, if that is fixed. Placed at the middle
# of all the cone's registers instead, the gates that read the address lay
# up to 42 um from their registers (run E1x).
set free [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    dict lappend free [[$inst getMaster] getName] $inst
}

proc take_spare {master_name points} {
    global free
    if {![dict exists $free $master_name] || [llength [dict get $free $master_name]] == 0} {
        error "rehearsal: no free spare $master_name"
    }
    set target_x 0
    set target_y 0
    foreach point $points {
        lassign $point x y
        incr target_x $x
        incr target_y $y
    }
    set target_x [expr {$target_x / [llength $points]}]
    set target_y [expr {$target_y / [llength $points]}]
    set best ""
    set best_distance 0
    foreach inst [dict get $free $master_name] {
        lassign [inst_center $inst] x y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set free $master_name [lsearch -all -inline -not -exact [dict get $free $master_name] $best]
    return $best
}

proc resolve {signal} {
    global aliases
    while {[dict exists $aliases $signal]} {
        set signal [dict get $aliases $signal]
    }
    return $signal
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "rehearsal: [$net getName] has no driver"
}

# Where each signal is driven, and where the cone's outputs go
set positions [dict create]
dict for {port net} $sources {
    dict set positions $port [inst_center [net_driver $net]]
}
set flop [take_spare SDFHx1_ASAP7_75t_L [list \
    [dict get $positions error_seen_n] [dict get $positions reset_stable_n] [inst_center [$cut_pin getInst]]]]
dict set positions flag_n [inst_center $flop]
set sinks [dict create \
    [resolve flag_next]         [inst_center $flop] \
    [resolve read_data_fixed_n] [inst_center [$cut_pin getInst]]]

set clock_net [[$reply_register findITerm CLK] getNet]
set used [list $flop]
set placed_gates {}
set waiting $gates
while {[llength $waiting] > 0} {
    set still {}
    foreach gate $waiting {
        lassign $gate type connections
        set points {}
        set ready 1
        dict for {port signal} $connections {
            set signal [resolve $signal]
            if {$port eq "Y"} {
                set output $signal
                if {[dict exists $sinks $signal]} {
                    lappend points [dict get $sinks $signal]
                }
            } elseif {[dict exists $positions $signal]} {
                lappend points [dict get $positions $signal]
            } else {
                set ready 0
            }
        }
        if {!$ready} {
            lappend still $gate
            continue
        }
        set spare [take_spare [lindex [dict get $gate_kinds $type] 0] $points]
        dict set positions $output [inst_center $spare]
        lappend used $spare
        lappend placed_gates [list $spare $type $connections]
    }
    if {[llength $still] == [llength $waiting]} {
        error "rehearsal: [llength $still] cone gates read signals that no gate drives"
    }
    set waiting $still
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# OpenROAD connects no pin of a dont_touch instance, so the spares taken
# lose it first. Every net whose pins change loses its wires, and the
# incremental global route gives it new guides.
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
global_route -start_incremental

# The flop keeps SE and SI tied low, off the scan chains.
set touched [dict create]
foreach inst $used {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {$inst eq $flop && [[$iterm getMTerm] getName] in {SE SI}} continue
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set tie [$iterm getNet]
            $tie setDoNotTouch 0
            dict set touched [$tie getName] $tie
            $iterm disconnect
        }
    }
}

proc signal_net {signal} {
    global sources aliases block touched
    while {[dict exists $aliases $signal]} {
        set signal [dict get $aliases $signal]
    }
    if {[dict exists $sources $signal]} {
        set net [dict get $sources $signal]
    } else {
        regsub {^\$abc\$[0-9]+\$new_} $signal {} signal
        set name eco_[regsub -all {[^A-Za-z0-9]+} $signal _]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
    }
    dict set touched [$net getName] $net
    return $net
}

foreach entry $placed_gates {
    lassign $entry spare type connections
    lassign [dict get $gate_kinds $type] master_name input_map output_pin
    dict for {port signal} $connections {
        if {$port eq "Y"} {
            [$spare findITerm $output_pin] connect [signal_net $signal]
        } else {
            [$spare findITerm [dict get $input_map $port]] connect [signal_net $signal]
        }
    }
}

[$flop findITerm D]   connect [signal_net flag_next]
[$flop findITerm QN]  connect [signal_net flag_n]
[$flop findITerm CLK] connect $clock_net
dict set touched [$clock_net getName] $clock_net

$cut_pin disconnect
$cut_pin connect [signal_net read_data_fixed_n]

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[string match spare_*_tie $name]} {
        $net setDoNotTouch 1
    }
}
global_route -end_incremental
puts "rehearsal: [llength $used] spares taken, [dict size $touched] nets rerouted"

set report [open $build_dir/rehearsal.txt w]
puts $report "cut [[$cut_pin getInst] getName]/[[$cut_pin getMTerm] getName] from [$cut_net getName]"
puts $report "clock [$clock_net getName] to [$flop getName]/CLK"
foreach inst $used {
    lassign [inst_center $inst] x y
    puts $report [format "spare %-32s %-20s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach name [lsort [dict keys $touched]] {
    puts $report "net $name"
}
close $report

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The router runs in sessions of its own on the database written here. On
# the routed top with spares its first iteration stopped at pins of
# untouched nets whose access points lie just outside the worker that holds
# the net's wires (DRT-1231, run E1x). Such a net then loses its wires too,
# and the route is run again, at most four times.
write_db $build_dir/rehearsal_global.odb
set reroute_file [open $build_dir/rehearsal_reroute.txt w]
close $reroute_file
set routed 0
for {set attempt 1} {$attempt <= 4 && !$routed} {incr attempt} {
    set log $build_dir/rehearsal_route_$attempt.log
    if {![catch {exec env START_ODB=$build_dir/rehearsal_global.odb \
            openroad -no_init -no_splash -exit $eco_dir/rehearsal_route.tcl > $log 2>@1}]} {
        set routed 1
        break
    }
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
        error "rehearsal: detailed route failed, see $log"
    }
    set net [[$block findInst $inst_name] findITerm $pin_name]
    set net [$net getNet]
    puts "rehearsal: route $attempt stopped at $inst_name/$pin_name, [$net getName] is rerouted too"
    set reroute_file [open $build_dir/rehearsal_reroute.txt a]
    puts $reroute_file [$net getName]
    close $reroute_file
}
if {!$routed} {
    error "rehearsal: no detailed route after four attempts"
}
puts [exec grep {^rehearsal: } $log]
