# ============================================================================
# nbic_port.tcl    Synthesis settings of the port partition
# ============================================================================

set design nbic_port

set synth_clock_period   941
set synth_blackboxes     {}
set macros               {}
set clock_gate_min_flops 4
