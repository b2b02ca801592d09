# ============================================================================
# nbic_port.func.sdc    Port partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk_rx -period 940.9 [get_ports clk_rx]
set_clock_uncertainty -setup 30 [get_clocks clk_rx]
set_clock_uncertainty -hold  8  [get_clocks clk_rx]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds both test controls low, so the reset synchronizer
# output is used and every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set rx [at_mean_arrival clk_rx]

# Symbol input from the top's input register in the south strip. Its
# clock-to-output and the short hop to the pin take 150 ps of the cycle.
set_input_delay  {*}$rx -max 150 [get_ports eq_sym*]
set_input_delay  {*}$rx -min 0   [get_ports eq_sym*]

# Residual output to the top's output register at the north edge. The top
# keeps 550 ps for up to 200 um of route around the keep-out and the setup of
# its register, which leaves 361 ps after uncertainty for the residual
# register and its pin buffer.
set_output_delay {*}$rx -max 550 [get_ports fec_sym*]
set_output_delay {*}$rx -min 0   [get_ports fec_sym*]

# Capture write to buffer N beside the north edge. The top keeps 200 ps for
# the macro's 50 ps setup, its 50 ps early clock and the wire. The minimum
# of -50 ps covers the macro's 50 ps hold here, so the top adds no hold
# buffers on these pins.
set_output_delay {*}$rx -max 200 [get_ports {cap_wen cap_waddr* cap_wdata*}]
set_output_delay {*}$rx -min -50 [get_ports {cap_wen cap_waddr* cap_wdata*}]

# Scan chains are idle here, but their SI pins are still checked. They carry
# the top's 400 ps scan budget plus 50 ps for the south-strip wire.
set_input_delay  {*}$rx -max 450 [get_ports scan_in*]
set_input_delay  {*}$rx -min 0   [get_ports scan_in*]
set_output_delay {*}$rx -max 450 [get_ports scan_out*]
set_output_delay {*}$rx -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_rx_n is the raw pin, asserted asynchronously and released through
# u_reset_sync, which takes the release at any phase. It is bounded to one
# period at the synchronizer's clear pins only, so any other load of the raw
# pin shows up unconstrained.
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_rx_n] \
    -to [get_pins {u_reset_sync.meta*/RESETN u_reset_sync.stable*/RESETN}]

# ----------------------------------------------------------------------------
# Register access crossing
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] nbic_port.crossings.sdc]
