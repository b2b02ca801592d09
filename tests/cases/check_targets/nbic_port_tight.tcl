# ============================================================================
# nbic_port_tight.tcl    Partition settings with limits it cannot meet
# ============================================================================

source [file join [file dirname [file normalize [info script]]] ../../../flow/settings/nbic_port.tcl]

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
set max_routing_layer  M7
set utilization_target 45
lappend pin_sides clk_rx north

# ----------------------------------------------------------------------------
# Target check
# ----------------------------------------------------------------------------
set slvt_limit       5
set hold_area_limit  0.01
set insertion_limits {clk_rx 50}
set skew_limits      {clk_rx 2}
