# ============================================================================
# place.tcl    Global placement, scan stitching, repair, legalization
# ============================================================================

set stage_input $::env(BUILD_DIR)/pdn.odb
source [file join [file dirname [file normalize [info script]]] load.tcl]

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment

# ----------------------------------------------------------------------------
# I/O registers
# ----------------------------------------------------------------------------
# The level's register plan places them at their pins. They are held there
# through global placement only, so that repair and legalization may still
# resize and move them.
set io_registers {}
if {[info exists io_register_plan]} {
    source $flow_dir/floorplan/$io_register_plan
}
foreach inst $io_registers {
    $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set start [clock seconds]
global_placement \
    -timing_driven \
    -timing_driven_net_reweight_overflow $timing_reweight_overflow \
    -density            $place_density \
    -pad_left           $place_padding \
    -pad_right          $place_padding
puts "place: global placement [expr {[clock seconds] - $start}] s"

foreach inst $io_registers {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $flow_dir/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_pct
puts "place: repair [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
puts "place: done [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source $flow_dir/report.tcl
stage_report place

write_db $build_dir/place.odb
