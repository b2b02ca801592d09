# ============================================================================
# floorplan.tcl    Die, rows, pins, macros, taps and scan flops
# ============================================================================

set stage_input $::env(BUILD_DIR)/synth.v
source [file join [file dirname [file normalize [info script]]] load.tcl]

# ----------------------------------------------------------------------------
# Outline, pins and macros
# ----------------------------------------------------------------------------
# The level's own script sizes the die, makes the rows and tracks, and
# places pins, macros and blockages.
source $flow_dir/floorplan/$level.tcl

# ----------------------------------------------------------------------------
# Taps and end caps
# ----------------------------------------------------------------------------
tapcell \
    -distance         $tap_distance \
    -tapcell_master   $tap_cell \
    -endcap_master    $tap_cell \
    -halo_width_x     $macro_row_halo \
    -halo_width_y     $macro_row_halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $flow_dir/scan_insert.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set report [open $build_dir/floorplan.rpt w]
puts $report [format "%-20s %.2f x %.2f um" die \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $report [format "%-20s %.2f x %.2f um" core \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $report [format "%-20s %.1f %%" utilization [expr {100.0 * [rsz::utilization]}]]
puts $report [format "%-20s %d" instances [llength [$block getInsts]]]
puts $report [format "%-20s %d" scan_flops $scan_flop_count]
close $report
puts [exec cat $build_dir/floorplan.rpt]

write_db $build_dir/floorplan.odb
