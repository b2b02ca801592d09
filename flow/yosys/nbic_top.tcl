# ============================================================================
# nbic_top.tcl    Synthesis settings of the top level
# ============================================================================

set design nbic_top

set synth_clock_period   941
set synth_blackboxes     {nbic_port}
set macros               {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32}
set clock_gate_min_flops 4
