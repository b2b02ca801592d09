# ============================================================================
# wrong_offsets.tcl    Offset schedule with errors of each kind
# ============================================================================

# The state macros are scheduled past the limit, the power macros under a
# misspelt name, the read clocks on the wrong clock and the write clocks
# with a unit in the figure. The tolerance leaves no room.
#   clock pins                 clock     offset   path served
set clock_offsets {
    {u_state*.u_macro/clk      clk_core  -150     "engine write-back registers to state macro"}
    {u_pwr*.u_macro/clk        clk_core  -50      "engine power registers to bin power macro"}
    {u_capbuf*.u_macro/rclk    clk_rx*   -50      "sweep read address register to capture buffer"}
    {u_capbuf*.u_macro/wclk    clk_rx*   -50ps    "partition capture write outputs to capture buffer"}
}

set offset_tolerance 0
