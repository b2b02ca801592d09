# ============================================================================
# nbic_top_tight.tcl    Top settings with limits it cannot meet
# ============================================================================

source [file join [file dirname [file normalize [info script]]] ../../../flow/settings/nbic_top.tcl]

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
set max_routing_layer M8
set channel_limit     5.0
set keepout_halo      10.0
lappend pin_sides clk_core south

# ----------------------------------------------------------------------------
# Target check
# ----------------------------------------------------------------------------
set slvt_limit       1
set hold_area_limit  0.5
set insertion_limits {clk_core 100 clk_rx* 100}
set skew_limits      {clk_core 2   clk_rx* 2}
