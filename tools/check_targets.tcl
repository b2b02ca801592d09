# ============================================================================
# check_targets.tcl    Routed design against cell and clock targets
# ============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set root      [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# ----------------------------------------------------------------------------
# Figures table
# ----------------------------------------------------------------------------
set rows     {}
set failures 0

proc row {item figure fast limit verdict} {
    global rows failures
    lappend rows [format "%-36s %12s %12s %16s  %s" $item $figure $fast $limit $verdict]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}

# A figure at the slow corner against its limit, with the fast corner's
# figure beside it if there is one
proc at_most {item value limit unit {fast ""}} {
    set figure [format "%.1f %s" $value $unit]
    if {$fast ne ""} {
        set fast [format "%.1f %s" $fast $unit]
    }
    if {$limit eq ""} {
        row $item $figure $fast - info
    } elseif {![string is double -strict $limit]} {
        row $item $figure $fast "'$limit'" FAIL
    } else {
        row $item $figure $fast "$limit $unit" [expr {$value <= $limit ? "PASS" : "FAIL"}]
    }
}

proc finish {} {
    global rows failures report_file title level
    set lines [list $title [format "%-36s %12s %12s %16s  %s" item SS FF limit verdict] {*}$rows]
    if {$failures > 0} {
        lappend lines "check_targets: $level, $failures failures"
    } else {
        lappend lines "check_targets: $level passed"
    }
    set report [open $report_file w]
    foreach line $lines {
        puts $line
        puts $report $line
    }
    close $report
    exit [expr {$failures > 0}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set odb_file     [setting ODB      $build_dir/final.odb]
set spef_file    [setting SPEF     $build_dir/$level.spef]
set sdc_file     [setting SDC_FILE $root/constraints/$level.func.sdc]
set offsets_file [setting OFFSETS  $root/flow/offsets.tcl]
set settings     [setting SETTINGS $root/flow/settings/$level.tcl]
set report_file  [setting REPORT   $build_dir/targets.rpt]

# An empty SPEF takes the placement estimate, for a database from before
# routing. The figures are then marked as estimated.
set inputs [list $odb_file $sdc_file $offsets_file $settings]
if {$spef_file ne ""} {
    lappend inputs $spef_file
}
set title "check_targets: $level, inputs"
foreach input $inputs {
    if {![file readable $input]} {
        row "input [file tail $input]" missing "" - FAIL
    }
}
if {$failures > 0} {
    finish
}

# ----------------------------------------------------------------------------
# Design and views
# ----------------------------------------------------------------------------
# The slow corner is judged, the fast one reported.
set corners     {SS FF}
set stage_input $odb_file
source $root/flow/load.tcl
source $settings
source $offsets_file
source $root/flow/clock_tree.tcl

set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $spef_file
    }
    set parasitics [file tail $spef_file]
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set title "check_targets: $level, [file tail $odb_file], $parasitics"

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Limits of the specification in % and ps, kept here until the settings
# carry them. A settings file may set any of them, and a clock without a
# limit is reported only.
set limits {
    nbic_port {
        slvt_limit       28
        hold_area_limit  8
        insertion_limits {}
        skew_limits      {}
        offset_limit     120
    }
    nbic_top {
        slvt_limit       28
        hold_area_limit  10
        insertion_limits {clk_core 350 clk_rx* 595}
        skew_limits      {clk_core 80  clk_rx* 100}
        offset_limit     120
    }
}
dict for {name value} [dict get $limits $level] {
    if {![info exists $name]} {
        set $name $value
    }
}

proc clock_limit {limits clock} {
    foreach {pattern limit} $limits {
        if {[string match $pattern $clock]} {
            return $limit
        }
    }
    return ""
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SLVT share and hold buffers
# ----------------------------------------------------------------------------
# Standard cells only: macros, partitions, fill, decap, taps, end caps and
# spare cells are left out. Hold repair names its buffers hold1, hold2 and so on, and
# a later resize keeps the name; the shift port buffers placed on the
# global routes are port_hold_0, port_hold_1 and so on.
set cells      0
set slvt       0
set cell_area  0.0
set hold_area  0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [string match ENDCAP* [$master getType]] || [string match spare_* [$inst getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[regexp {^(hold|port_hold_)[0-9]+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}

if {$cells == 0} {
    row "standard cells" 0 "" - FAIL
} else {
    at_most "SLVT cells ($slvt of $cells)" [expr {100.0 * $slvt / $cells}] $slvt_limit %
    at_most "hold buffer area ($hold_count)" [expr {100.0 * $hold_area / $cell_area}] $hold_area_limit %
}

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# Clock tree inside a partition, min and max in ps by corner, from the
# clock tree paths of its Liberty view. Empty if the view gives none.
proc view_clock_tree {view corner} {
    global build_dir partition_clock_pin
    set path $build_dir/../$view/abstract_$corner.lib
    if {![file readable $path]} {
        return ""
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        return ""
    }
    if {![regexp -indices "pin\\s*\\(\\s*\"?$partition_clock_pin\"?\\s*\\)" $text found]} {
        return ""
    }
    set text [string range $text [lindex $found 1] end]
    if {[regexp -indices {\n\s*pin\s*\(} $text next]} {
        set text [string range $text 0 [lindex $next 0]]
    }
    set tree [dict create]
    foreach {match side value} [regexp -all -inline \
        {timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([^"]+)"} $text] {
        if {[string is double -strict $value]} {
            dict set tree $side $value
        }
    }
    if {![dict exists $tree min] || ![dict exists $tree max]} {
        return ""
    }
    return [list [dict get $tree min] [dict get $tree max]]
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# Each sink is kept by clock and corner as {pin early late kind}, with early
# and late the same except for a partition, whose own tree spreads them.
# Registers are the level's own. Macro pins named in the offset schedule
# count for insertion but not for skew.
set sinks [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin by_corner} $pins {
        dict for {corner time} $by_corner {
            set arrival [expr {$time * 1e12}]
            dict lappend sinks [list $clock $corner] [list [get_full_name $pin] $arrival $arrival register]
        }
    }
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $partition_views} continue
    set pin "[$inst getName]/$partition_clock_pin"
    set clock [clock_of_pin $pin]
    foreach corner $corners {
        set tree    [view_clock_tree $master $corner]
        set arrival [clock_arrival_ps $pin $corner]
        if {$tree eq ""} {
            row "$pin tree in $master $corner view" unparsed "" - FAIL
        } elseif {$clock eq "" || $arrival eq ""} {
            row "$pin $corner" "no clock" "" - FAIL
        } else {
            lassign $tree low high
            dict lappend sinks [list $clock $corner] \
                [list $pin [expr {$arrival + $low}] [expr {$arrival + $high}] partition]
        }
    }
}

# Offset schedule, for the levels that hold SRAM clock pins
set scheduled [dict create]
if {[dict size $memory_clock_pins] > 0} {
    if {![info exists clock_offsets]} {
        row "offset schedule" missing "" - FAIL
        set clock_offsets {}
    }
    foreach name {offset_tolerance offset_limit} {
        if {![info exists $name] || ![string is double -strict [set $name]]} {
            row [string map {_ " "} $name] unparsed "" - FAIL
            set $name 0
        }
    }
    foreach entry $clock_offsets {
        lassign $entry pattern clock_pattern offset served
        set item "schedule $pattern"
        if {[llength $entry] != 4 || ![string is double -strict $offset]} {
            row $item unparsed "" - FAIL
            continue
        }
        set pin_name [file tail $pattern]
        set inst_pattern [file dirname $pattern]
        set matched 0
        foreach inst [$block getInsts] {
            if {![string match $inst_pattern [$inst getName]]} continue
            if {[$inst findITerm $pin_name] eq "NULL"} continue
            dict set scheduled "[$inst getName]/$pin_name" [list $clock_pattern $offset]
            incr matched
        }
        if {$matched == 0} {
            row $item "no pin" "" - FAIL
        } else {
            row "$item ($matched)" [format "%.1f ps" $offset] "" "+-$offset_limit ps" \
                [expr {abs($offset) <= $offset_limit ? "PASS" : "FAIL"}]
        }
    }
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $memory_clock_pins $master]} continue
    foreach clock_pin [dict get $memory_clock_pins $master] {
        set pin "[$inst getName]/$clock_pin"
        if {[$inst findITerm $clock_pin] eq "NULL"} {
            row $pin "no pin" "" - FAIL
            continue
        }
        set clock [clock_of_pin $pin]
        if {$clock eq ""} {
            row $pin "no clock" "" - FAIL
            continue
        }
        set kind [expr {[dict exists $scheduled $pin] ? "offset" : "macro"}]
        foreach corner $corners {
            set arrival [clock_arrival_ps $pin $corner]
            if {$arrival eq ""} {
                row "$pin $corner" "no arrival" "" - FAIL
                continue
            }
            dict lappend sinks [list $clock $corner] [list $pin $arrival $arrival $kind]
        }
    }
}

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------
# Arrivals are midway between early and late, from the clock's port, and
# the mean over the level's own registers is the reference of the offsets.
set clocks {}
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        lappend clocks [get_name $clock]
    }
}
set limited {}
foreach {pattern limit} [concat $insertion_limits $skew_limits] {
    lappend limited $pattern
}
foreach pattern [lsort -unique $limited] {
    if {[lsearch -glob $clocks $pattern] < 0} {
        row $pattern "no clock" "" - FAIL
    }
}
if {[llength $clocks] == 0} {
    row clocks none "" - FAIL
}

set means [dict create]
foreach clock [lsort $clocks] {
    set figures [dict create]
    foreach corner $corners {
        set key [list $clock $corner]
        if {![dict exists $sinks $key]} continue
        set late {}
        set spread {}
        set registers {}
        foreach sink [dict get $sinks $key] {
            lassign $sink pin early arrival kind
            lappend late $arrival
            if {$kind ne "offset"} {
                lappend spread $early $arrival
            }
            if {$kind eq "register"} {
                lappend registers $arrival
            }
        }
        if {[llength $registers] > 0} {
            dict set means $key [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        }
        dict set figures $corner insertion [tcl::mathfunc::max {*}$late]
        dict set figures $corner skew \
            [expr {[tcl::mathfunc::max {*}$spread] - [tcl::mathfunc::min {*}$spread]}]
        dict set figures $corner count [llength $late]
    }
    if {[dict size $figures] < [llength $corners]} {
        row "$clock" "no sinks" "" - FAIL
        continue
    }
    at_most "$clock insertion ([dict get $figures SS count] sinks)" \
        [dict get $figures SS insertion] [clock_limit $insertion_limits $clock] ps \
        [dict get $figures FF insertion]
    at_most "$clock skew" [dict get $figures SS skew] [clock_limit $skew_limits $clock] ps \
        [dict get $figures FF skew]
}

# ----------------------------------------------------------------------------
# Offsets
# ----------------------------------------------------------------------------
# An offset is judged at the slow corner, against its schedule and the
# overall limit.
dict for {pin schedule} $scheduled {
    lassign $schedule clock_pattern offset
    set clock [clock_of_pin $pin]
    if {![string match $clock_pattern $clock]} {
        row "offset $pin" "on $clock" "" "on $clock_pattern" FAIL
        continue
    }
    set measured [dict create]
    foreach corner $corners {
        set arrival [clock_arrival_ps $pin $corner]
        set key [list $clock $corner]
        if {$arrival ne "" && [dict exists $means $key]} {
            dict set measured $corner [expr {$arrival - [dict get $means $key]}]
        }
    }
    if {[dict size $measured] < [llength $corners]} {
        row "offset $pin" "no arrival" "" - FAIL
        continue
    }
    set low  [expr {max($offset - $offset_tolerance, -$offset_limit)}]
    set high [expr {min($offset + $offset_tolerance, $offset_limit)}]
    set value [dict get $measured SS]
    row "offset $pin" [format "%.1f ps" $value] [format "%.1f ps" [dict get $measured FF]] \
        [format "%g to %g ps" $low $high] [expr {$value >= $low && $value <= $high ? "PASS" : "FAIL"}]
}

finish
