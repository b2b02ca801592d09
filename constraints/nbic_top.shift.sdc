# ============================================================================
# nbic_top.shift.sdc    Top constraints, scan shift
# ============================================================================

set ports {0 1 2 3 4 5 6 7}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# Every domain's mux selects scan_clk in test mode, so it is the only clock.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds both test controls high, so every scan flop takes SI and the
# reset synchronizers are bypassed to the raw pins.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and variation
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views are typical only, so their arcs take 10% each way
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Every data port, resets included, is held to the tester's 4 ns each way
set shift_inputs  [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready rst_core_n scan_core_in*}]
set shift_outputs [get_ports {cfg_out_data* cfg_out_valid cfg_in_ready scan_core_out*}]
foreach port $ports {
    lappend shift_inputs  {*}[get_ports "eq${port}_sym* rst_rx${port}_n scan_rx${port}_in*"]
    lappend shift_outputs {*}[get_ports "fec${port}_sym* scan_rx${port}_out*"]
}

set_input_delay  {*}$scan -max 4000 $shift_inputs
set_input_delay  {*}$scan -min 0    $shift_inputs
set_output_delay {*}$scan -max 4000 $shift_outputs
set_output_delay {*}$scan -min 0    $shift_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# Shift bypasses u_core_reset_sync, but its clear pins still take the raw
# rst_core_n at any phase of scan_clk. Only their removal check is cut, and
# recovery stays timed.
set_false_path -hold -from [get_ports rst_core_n] \
    -to [get_pins {u_core_reset_sync.meta*/RESETN u_core_reset_sync.stable*/RESETN}]

# ----------------------------------------------------------------------------
# Register access and capture crossings
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] nbic_top.crossings.sdc]
