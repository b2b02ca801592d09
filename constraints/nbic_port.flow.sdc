# ============================================================================
# nbic_port.flow.sdc    Port partition constraints for the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# scan_clk shares the clk_rx pin and tree, so the functional clock alone
# drives repair. Hold does not depend on the period, so shift paths are
# repaired at this clock too.
create_clock -name clk_rx -period 940.9 [get_ports clk_rx]
set_clock_uncertainty -setup 30 [get_clocks clk_rx]
set_clock_uncertainty -hold  8  [get_clocks clk_rx]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set rx [at_mean_arrival clk_rx]

# Symbol input from the top's input register
set_input_delay  {*}$rx -max 150 [get_ports eq_sym*]
set_input_delay  {*}$rx -min 0   [get_ports eq_sym*]

# Residual output to the top's output register
set_output_delay {*}$rx -max 550 [get_ports fec_sym*]
set_output_delay {*}$rx -min 0   [get_ports fec_sym*]

# Capture write, with the macro's hold taken here
set_output_delay {*}$rx -max 200 [get_ports {cap_wen cap_waddr* cap_wdata*}]
set_output_delay {*}$rx -min -50 [get_ports {cap_wen cap_waddr* cap_wdata*}]

# Test controls are left free, so the scan enable tree and the chains are
# timed and repaired along with the functional paths.
set test_inputs [get_ports {scan_in* scan_en}]

set_input_delay  {*}$rx -max 450 $test_inputs
set_input_delay  {*}$rx -min 0   [get_ports scan_en]

# The top times its paths into the scan inputs against this block's view,
# which carries the clk_rx tree's insertion without derate, while flat
# timing derates it: those paths read 11 ps worse flat at SS (run T13e).
# The scan inputs are repaired here with 15 ps more hold to cover that.
set_input_delay  {*}$rx -min -15 [get_ports scan_in*]
set_output_delay {*}$rx -max 450 [get_ports scan_out*]
set_output_delay {*}$rx -min 0   [get_ports scan_out*]

# test_mode is a static mode pin, held at 0 in func and at 1 in shift by the
# sign-off modes. Timed as data at the functional period it sent repair
# after a path that no mode has, through the reset bypass into every
# register (-23.6 ps after routing in run P8).
set_false_path -from [get_ports test_mode]

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# Repair aims under the cells' 320 ps limit, since the extracted wires of
# the long scan enable net read up to 43 ps slower than the routed estimate
# (runs P7 and P8).
set_max_transition 250 [current_design]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_rx_n is the raw pin, asserted asynchronously and released through
# u_reset_sync. With test_mode free it also reaches every register through
# the synchronizer bypass, so it is bounded from the pin as a whole.
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_rx_n]

# ----------------------------------------------------------------------------
# Register access crossing
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] nbic_port.crossings.sdc]
