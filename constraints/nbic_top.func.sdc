# ============================================================================
# nbic_top.func.sdc    Top constraints, functional mode
# ============================================================================

set ports {0 1 2 3 4 5 6 7}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# clk_rx0 to clk_rx7 run 200 ppm fast of clk_core and have no phase relation
# to it or to each other.
create_clock -name clk_core -period 941 [get_ports clk_core]
foreach port $ports {
    create_clock -name clk_rx$port -period 940.9 [get_ports clk_rx$port]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds both test controls low, so every clock mux passes its
# functional clock, the reset synchronizers are used and scan flops take D.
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

# The fakeram views are typical only, so their arcs take 10% each way
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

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

# The chains are idle here, but their SI pins are still checked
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
# Resets
# ----------------------------------------------------------------------------
# rst_core_n is the raw pin, asserted asynchronously and released through
# u_core_reset_sync, which takes the release at any phase. It also masks
# cfg_in_ready and cfg_out_valid after their registers, so no transfer
# completes as reset arrives, and through them the packet logic's word
# strobes, which the synchronized reset overrides from the next edge. All of
# it is bounded to one period with no hold check. At the two pins the 500 ps
# output delay comes off the bound, so the mask arrives within 441 ps, as a
# registered output must.
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_core_n]

# Each raw rst_rxN_n goes to partition N, which synchronizes it itself, and
# to the first stage of u_reset_seen, which takes it into clk_core. Both take
# it at any phase, so it is bounded to one period with no hold check.
foreach port $ports {
    set reset_pin [get_ports rst_rx${port}_n]
    set_max_delay -ignore_clock_latency 941 -from $reset_pin -to [get_pins u_port$port/rst_rx_n]
    set_max_delay -ignore_clock_latency 941 -from $reset_pin -to [get_pins "g_port\[$port\].u_reset_seen.meta*/D"]
}

# ----------------------------------------------------------------------------
# Register access and capture crossings
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] nbic_top.crossings.sdc]
