# ============================================================================
# abstract.tcl    Partition LEF and one timing view per corner
# ============================================================================

# Each view is written in a session of its own with only its corner loaded.
# With several corners in one session every view takes the slow corner's
# clock-to-output, which hides hold misses at the top.
set corners [list $::env(CORNER)]

# The views are written without the port driving cells: a driver counted
# into every arc would make the top read hold from the partition some 25 ps
# better than flat timing does. The constraints are read as committed, with
# set_driving_cell made a no-op.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}

# A view from a database with a built tree carries that tree's insertion in
# every clk_rx arc, so the top sees the partition's registers where they are
# clocked. A placed view is timed on an ideal clock.
set stage_input $::env(ABSTRACT_SOURCE)
set stage [file rootname [file tail $stage_input]]
set ::clock_tree_built [expr {$stage ne "place"}]
source [file join [file dirname [file normalize [info script]]] load.tcl]

rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

# The top derates the view as one of its own cells.
unset_timing_derate

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {$stage eq "final"} {
    read_spef $build_dir/$design.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -scene $corners -library_name ${design}_$corners -cell_name $design \
    $build_dir/abstract_$corners.lib

# Slow session only
if {$corners eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/abstract.lef
}
