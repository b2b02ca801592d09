# ============================================================================
# flat_timing.tcl    Flat timing of the top with its partitions
# ============================================================================

# ----------------------------------------------------------------------------
# Summary of the runs
# ----------------------------------------------------------------------------
# With SUMMARY set, the figures of the reports in REPORTS are gathered into
# one table. The run fails on a missing figure, a negative slack or a
# crossing path without a bound.
if {[info exists ::env(SUMMARY)]} {
    set figures  {setup_slack_ps setup_tns_ps hold_slack_ps hold_tns_ps
                  unconstrained_endpoints unannotated_nets unbounded_crossings runtime_s}
    set failures {}
    set rows     {}
    foreach report $::env(REPORTS) {
        set run    [file rootname [file tail $report]]
        set values {}
        if {[file isfile $report]} {
            set file [open $report]
            set text [read $file]
            close $file
            foreach line [split [lindex [regexp -inline {\nFigures\n(.*)$} $text] 1] \n] {
                if {[regexp {^(\w+)\s+(\S+)$} $line -> key value]} {
                    dict set values $key $value
                }
            }
        }
        set row [list $run]
        if {![file isfile $report]} {
            lappend failures "$run: no report $report"
        }
        foreach figure $figures {
            set value ""
            if {[dict exists $values $figure]} {
                set value [dict get $values $figure]
            }
            if {![regexp {^-?[0-9]+(\.[0-9]+)?$} $value]} {
                if {[file isfile $report]} {
                    lappend failures "$run: no $figure in $report"
                }
                set value -
            } elseif {$figure in {setup_slack_ps hold_slack_ps} && $value < 0} {
                lappend failures "$run: [lindex [split $figure _] 0] slack $value ps"
            } elseif {$figure eq "unbounded_crossings" && $value > 0} {
                lappend failures "$run: $value crossing paths without a bound"
            }
            lappend row $value
        }
        lappend rows $row
    }

    set columns "%-10s %11s %11s %11s %11s %14s %12s %10s %9s"
    set summary "Flat timing of nbic_top\n\n"
    append summary [format $columns Run Setup Setup Hold Hold Unconstrained Unannotated Unbounded "Run time"] \n
    append summary [format $columns "" "slack (ps)" "TNS (ps)" "slack (ps)" "TNS (ps)" endpoints nets crossings (s)] \n
    foreach row $rows {
        append summary [format $columns {*}$row] \n
    }
    append summary \n
    foreach failure $failures {
        append summary "FAIL  $failure\n"
    }
    append summary [expr {[llength $failures] ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]

    set out [open $::env(SUMMARY) w]
    puts $out $summary
    close $out
    puts $summary
    exit [expr {[llength $failures] > 0}]
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
set start  [clock seconds]
set root   [file dirname [file dirname [file normalize [info script]]]]
set build  $::env(BUILD_DIR)
set mode   $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set top_netlist  $build/nbic_top/nbic_top.v
set top_spef     $build/nbic_top/nbic_top.spef
set port_netlist $build/nbic_port/nbic_port.v
set port_spef    $build/nbic_port/nbic_port.spef
set partitions   {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}
set sdc_files    [list $root/constraints/nbic_top.$mode.sdc $root/constraints/nbic_top.flat.sdc]

# Fillers, decaps and taps have no timing view and stay black boxes
set physical_cells {FILLER* DECAP* TAPCELL*}

# A net whose driver has no parasitics is allowed only when it has no load,
# as on clock tree dummy loads and unused macro read bits. Any loaded net
# without its wire fails the run.
set unannotated_limit 0
set path_count        10

if {[info exists ::env(SETTINGS)]} {
    foreach settings $::env(SETTINGS) {
        source $settings
    }
}

foreach file [concat [list $top_netlist $top_spef $port_netlist $port_spef] $sdc_files] {
    if {![file isfile $file]} {
        error "flat timing: missing $file"
    }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The partition is linked from its netlist, so its abstract views are not
# read. The fakeram views are typical only and serve both corners.
source $root/flow/platform.tcl
source $root/flow/yosys/nbic_top.tcl

# Warning 1212 is the kit's own. The clocks of func mode have no common
# period (1010), and the crossing count below finds any path between them
# that no exception bounds.
suppress_msg 1212 1010

define_corners $corner
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
foreach macro $macros {
    read_liberty [dict get $macro_libs $macro]
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
read_verilog $top_netlist
read_verilog $port_netlist
link_design $design

foreach partition $partitions {
    set instance [sta::find_instance $partition]
    if {$instance eq "NULL" || [$instance is_leaf] || [[$instance cell] name] ne "nbic_port"} {
        error "flat timing: $partition is not linked to the nbic_port netlist"
    }
}
set partition_copies {}
foreach instance [get_cells *] {
    if {[[$instance cell] name] eq "nbic_port"} {
        lappend partition_copies [get_full_name $instance]
    }
}

set black_boxes {}
foreach instance [get_cells -hierarchical *] {
    if {![$instance is_leaf] || [$instance liberty_cell] ne "NULL"} continue
    set cell [[$instance cell] name]
    set physical 0
    foreach pattern $physical_cells {
        if {[string match $pattern $cell]} {
            set physical 1
        }
    }
    if {!$physical} {
        lappend black_boxes "[get_full_name $instance] ($cell)"
    }
}
if {[llength $black_boxes]} {
    error "flat timing: [llength $black_boxes] cells without a timing view, first [lindex $black_boxes 0]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $top_spef
foreach partition $partitions {
    read_spef -path $partition $port_spef
}

# Unannotated drivers are listed first, then partly annotated ones, each
# followed by its unannotated loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set floating   0
set unannotated {}
set section    ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set loads 0
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
            incr loads
        }
    }
    $edges finish
    if {$section eq "unannotated" && $loads == 0} {
        incr floating
    } else {
        lappend unannotated $name
    }
}
if {[llength $unannotated] > $unannotated_limit} {
    error "flat timing: [llength $unannotated] loaded nets without parasitics\
        (limit $unannotated_limit), first [lindex $unannotated 0]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the top's own
# registers, as in sign-off, where each partition is a timing model. Each
# time an SDC sources /opt/signoff/sdc.tcl, its latency list is therefore
# cut to the registers outside the partitions.
proc keep_top_registers {command args} {
    if {[lindex $command end] ne "/opt/signoff/sdc.tcl"} {
        return
    }
    if {[info commands ::clock_arrival::latencies] eq ""} {
        error "flat timing: /opt/signoff/sdc.tcl no longer has ::clock_arrival::latencies"
    }
    if {[info commands ::clock_arrival::all_latencies] ne ""} {
        rename ::clock_arrival::all_latencies ""
    }
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
        set found {}
        dict for {clock pins} [all_latencies $skip] {
            dict for {pin corners} $pins {
                set owner [lindex [split [sta::get_full_name $pin] /] 0]
                if {$owner ni $::partition_copies} {
                    dict set found $clock $pin $corners
                }
            }
        }
        return $found
    }
}
trace add execution source leave keep_top_registers

set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_list [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained_list -> unconstrained

# Every path between two clocks must end on a set_max_delay and carry no
# hold check, as the crossings are written. Any other one is timed against an
# arbitrary pair of edges and is counted here.
set crossings {}
foreach launch [all_clocks] {
    set others [lsearch -all -inline -not -exact [all_clocks] $launch]
    if {![llength $others]} continue
    foreach end [find_timing_paths -from $launch -to $others -path_delay min_max \
                     -group_path_count 100000 -endpoint_path_count 4] {
        if {[$end min_max] eq "min" || ![$end is_path_delay]} {
            set check [expr {[$end min_max] eq "min" ? "hold" : "setup"}]
            lappend crossings "$check [get_full_name [$end pin]] from [get_name $launch]"
        }
    }
}
set crossings [lsort -unique $crossings]

set setup_slack [sta::format_time [sta::worst_slack_cmd max] 1]
set setup_tns   [sta::format_time [sta::total_negative_slack_cmd max] 1]
set hold_slack  [sta::format_time [sta::worst_slack_cmd min] 1]
set hold_tns    [sta::format_time [sta::total_negative_slack_cmd min] 1]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set out [open $report w]
puts $out "Flat timing of nbic_top, $mode mode, $corner corner\n"
foreach file [concat [list $top_netlist $top_spef $port_netlist $port_spef] $sdc_files] {
    puts $out [format "%-64s %s" $file \
        [clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1]]
}
puts $out "\nLoaded nets without parasitics: [llength $unannotated]\
    (limit $unannotated_limit), floating nets left out: $floating"
foreach name [lrange $unannotated 0 50] {
    puts $out "  $name"
}
puts $out "\nUnconstrained endpoints: $unconstrained"
foreach line [lrange [split [string trim $unconstrained_list] \n] 0 50] {
    if {[string match "  *" $line]} {
        puts $out $line
    }
}
puts $out "\nCrossing paths without a bound: [llength $crossings]"
foreach crossing [lrange $crossings 0 50] {
    puts $out "  $crossing"
}
puts $out "\nWorst slack by path group, setup and hold\n"
close $out

report_checks -path_delay max -format slack_only -digits 1 >> $report
report_checks -path_delay min -format slack_only -digits 1 >> $report
report_checks -path_delay max -group_path_count $path_count -sort_by_slack \
    -format summary -digits 1 >> $report
report_checks -path_delay min -group_path_count $path_count -sort_by_slack \
    -format summary -digits 1 >> $report
report_checks -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report

set out [open $report a]
puts $out "\nFigures"
puts $out [format "%-24s %s" setup_slack_ps          $setup_slack]
puts $out [format "%-24s %s" setup_tns_ps            $setup_tns]
puts $out [format "%-24s %s" hold_slack_ps           $hold_slack]
puts $out [format "%-24s %s" hold_tns_ps             $hold_tns]
puts $out [format "%-24s %s" unconstrained_endpoints $unconstrained]
puts $out [format "%-24s %s" unannotated_nets        [llength $unannotated]]
puts $out [format "%-24s %s" unbounded_crossings     [llength $crossings]]
puts $out [format "%-24s %s" runtime_s               [expr {[clock seconds] - $start}]]
close $out
