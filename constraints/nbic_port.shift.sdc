# ============================================================================
# nbic_port.shift.sdc    Port partition constraints, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The top's clock mux puts scan_clk on the clk_rx pin in test mode.
create_clock -name scan_clk -period 10000 [get_ports clk_rx]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds both test controls high, so every scan flop takes SI and the
# reset synchronizer is bypassed to the raw pin.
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

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# The top's 4 ns shift budget plus 500 ps for its clock mux, south-strip
# wire and pin buffers.
set shift_inputs  [get_ports {eq_sym* scan_in* rst_rx_n}]
set shift_outputs [get_ports {fec_sym* cap_wen cap_waddr* cap_wdata* scan_out*}]

set_input_delay  {*}$scan -max 4500 $shift_inputs
set_input_delay  {*}$scan -min 0    $shift_inputs
set_output_delay {*}$scan -max 4500 $shift_outputs
set_output_delay {*}$scan -min 0    $shift_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# Shift bypasses u_reset_sync, but its clear pins still take the raw rst_rx_n
# at any phase of scan_clk. Only their removal check is cut, and recovery
# stays timed.
set_false_path -hold -from [get_ports rst_rx_n] \
    -to [get_pins {u_reset_sync.meta*/RESETN u_reset_sync.stable*/RESETN}]

# ----------------------------------------------------------------------------
# Register access crossing
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] nbic_port.crossings.sdc]
