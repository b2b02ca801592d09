# ============================================================================
# rehearsal_route.tcl    Detailed route and timing of the rehearsal
# ============================================================================

set corners {SS FF}
set ::clock_tree_built 1
set stage_input $::env(START_ODB)
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow load.tcl]

set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Every net of a scan enable pin loses its wires as well. On the routed top
# with spares the router stopped at SE pins of untouched flops twice
# (DRT-1231, run E1x), whose long M2 shape crosses the boundaries of its
# workers. The same happens to a net that an earlier attempt stopped at.
set scan_enable_nets 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbWire_destroy [$net getWire]
            incr scan_enable_nets
            break
        }
    }
}
puts "rehearsal: $scan_enable_nets scan enable nets rerouted"
set reroute_file [open $build_dir/rehearsal_reroute.txt]
foreach name [split [string trim [read $reroute_file]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $reroute_file

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set start [clock seconds]
detailed_route \
    -output_drc $build_dir/rehearsal_drc.rpt \
    -verbose    1
puts "rehearsal: detailed route [expr {[clock seconds] - $start}] s"
write_db $build_dir/eco.odb

# ----------------------------------------------------------------------------
# New paths on the extracted wires
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/rehearsal.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/rehearsal.spef
}
# Setup at SS and hold at FF of every path through a net of the fix, in ps
set eco_nets [get_nets eco_*]
set paths [open $build_dir/rehearsal_paths.rpt w]
foreach {corner delay} {SS max FF min SS min FF max} {
    set path [find_timing_paths -through $eco_nets -path_delay $delay -corner $corner -group_path_count 1]
    set slack [get_property $path slack]
    puts $paths [format "%-3s %-3s %8.1f ps  %s" $corner $delay $slack [get_full_name [get_property $path endpoint]]]
    puts [format "rehearsal: %s %s slack %.1f ps at %s" $corner $delay $slack [get_full_name [get_property $path endpoint]]]
}
# The whole design, since the fix also loads nets of the release
foreach {corner delay} {SS max FF min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    puts $paths [format "%-3s %-3s %8.1f ps  %s (design)" $corner $delay [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    puts [format "rehearsal: design %s %s slack %.1f ps at %s" $corner $delay [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
close $paths
report_checks -through $eco_nets -path_delay min_max -corner FF -format full_clock_expanded -digits 1 \
    > $build_dir/rehearsal_paths_FF.rpt
report_checks -through $eco_nets -path_delay min_max -corner SS -format full_clock_expanded -digits 1 \
    > $build_dir/rehearsal_paths_SS.rpt
