# ============================================================================
# nbic_top.flow.sdc    Top constraints for the flow
# ============================================================================

set ports {0 1 2 3 4 5 6 7}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# scan_clk is left out: each domain's tree is the same in both modes, and
# hold does not depend on the period, so shift paths are repaired at the
# functional clocks.
create_clock -name clk_core -period 941 [get_ports clk_core]
foreach port $ports {
    create_clock -name clk_rx$port -period 940.9 [get_ports clk_rx$port]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Configuration and core scan
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

set cfg_inputs  [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set cfg_outputs [get_ports {cfg_out_data* cfg_out_valid cfg_in_ready}]

set_input_delay  {*}$core -max 500 $cfg_inputs
set_input_delay  {*}$core -min 0   $cfg_inputs
set_output_delay {*}$core -max 500 $cfg_outputs
set_output_delay {*}$core -min 0   $cfg_outputs

# Core scan chains, repaired along with the functional paths
set_input_delay  {*}$core -max 400 [get_ports scan_core_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_core_in*]
set_output_delay {*}$core -max 400 [get_ports scan_core_out*]
set_output_delay {*}$core -min 0   [get_ports scan_core_out*]

# ----------------------------------------------------------------------------
# Port N symbols and scan
# ----------------------------------------------------------------------------
foreach port $ports {
    set rx [at_mean_arrival clk_rx$port]

    set_input_delay  {*}$rx -max 380 [get_ports eq${port}_sym*]
    set_input_delay  {*}$rx -min 0   [get_ports eq${port}_sym*]
    set_output_delay {*}$rx -max 470 [get_ports fec${port}_sym*]
    set_output_delay {*}$rx -min 0   [get_ports fec${port}_sym*]

    set_input_delay  {*}$rx -max 400 [get_ports scan_rx${port}_in*]
    set_input_delay  {*}$rx -min 0   [get_ports scan_rx${port}_in*]
    set_output_delay {*}$rx -max 400 [get_ports scan_rx${port}_out*]
    set_output_delay {*}$rx -min 0   [get_ports scan_rx${port}_out*]
}

# ----------------------------------------------------------------------------
# Resets and test controls
# ----------------------------------------------------------------------------
# rst_core_n is asserted asynchronously and released through
# u_core_reset_sync, which takes the release at any phase. With test_mode
# free it also reaches every clk_core register through the synchronizer
# bypass and masks cfg_in_ready and cfg_out_valid, so it is bounded from its
# pin as a whole.
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_core_n]

# Each raw rst_rxN_n goes to partition N, which synchronizes it itself, and
# to the first stage of u_reset_seen in clk_core.
foreach port $ports {
    set reset_pin [get_ports rst_rx${port}_n]
    set_max_delay -ignore_clock_latency 941 -from $reset_pin -to [get_pins u_port$port/rst_rx_n]
    set_max_delay -ignore_clock_latency 941 -from $reset_pin -to [get_pins "g_port\[$port\].u_reset_seen.meta*/D"]
}

# scan_en reaches the scan flops and clock gates of every domain. It is held
# at 0 in functional mode and changes only around shift, where the tester
# takes 4 ns of the 10 ns scan_clk period, so it is bounded to the other 6 ns
# with no clock. One functional period would be tighter than any mode needs
# and would cost repair buffers on its 5,300-pin tree.
set_max_delay -ignore_clock_latency 6000 -from [get_ports scan_en]

# test_mode selects the clock muxes and the reset bypasses and is held in
# both signed-off modes, so its own paths are not timed here.
set_false_path -from [get_ports test_mode]

# ----------------------------------------------------------------------------
# Register access and capture crossings
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] nbic_top.crossings.sdc]
