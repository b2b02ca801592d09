# ============================================================================
# nbic_top.tcl    Flow settings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set partition_views      {nbic_port}
set die_aspect           1.6
set core_margin          1.08
set south_strip          8.0
set partition_channel    7.0
set end_strip            7.5
set capture_gap          4.0
set macro_channel        10.0
set fec_strip            16.0
set keepout_width        0.4
set keepout_height       0.25
set keepout_halo         5.0
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set pin_pitch            0.192
set tap_distance         25
set macro_row_halo       2

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The clk_rxN input and output registers lead partition N's chains, from
# the top's scan pins to the partition's own scan inputs.
set scan_enable_port  scan_en
set sync_first_stage {*.meta$*}
set scan_domains [list clk_core [lmap chain {0 1 2 3} {
    list "scan_core_in\[$chain\]" "scan_core_out\[$chain\]"
}]]
for {set port 0} {$port < 8} {incr port} {
    lappend scan_domains clk_rx$port [lmap chain {0 1 2 3} {
        list "scan_rx${port}_in\[$chain\]" "u_port$port/scan_in\[$chain\]"
    }]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set max_routing_layer  M7
set routing_adjustment 0.3
set place_density      0.60
set place_padding      0
set port_buffer        BUFx4_ASAP7_75t_L
set setup_margin       0
set repair_tns_pct     20
# One timing-driven pass late in placement, since each pass runs a full
# repair_design (about 100 s at 48,000 cells).
set timing_reweight_overflow 30

# The rx I/O registers stand at their pins: three rows of 17 FEC output
# registers fit under a 35 um pin group, two rows of 25 equalizer input
# registers in the 52 um span of a partition.
set io_register_plan   rx_registers.tcl
set fec_register_rows  3
set eq_register_rows   2

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
# BUFx12 throughout, with leaf clusters of about 20 um across, so that on
# M5 the insertion stays inside the clk_core and clk_rx budgets.
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_buffers          {BUFx12_ASAP7_75t_L}
set clock_cluster_size     24
set clock_cluster_diameter 20
set hold_margin            10
# The resizer caps hold buffers as a share of instances, while the limit is
# 10% of cell area. A BUFx2 has about 0.43 of the top's mean cell area, so
# the cap is set to 23%.
set hold_buffer_pct        23

# SRAM clock pins, reported against the registers that drive them
set memory_clock_pins {
    fakeregfile_128x64  {wclk rclk}
    fakeram_256x64      {clk}
    fakeram7_256x32     {clk}
}

# clk_rx insertion inside the routed partition (min, mean, max in ps by
# corner, from its finish stage), for the clock figures. The tree builder
# takes it from the view's clock tree path.
set partition_clock_pin clk_rx
set partition_insertion {
    SS  {186 194 202}
    FF  {110 116 122}
}

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
set channel_limit 10.0
set pin_sides {
    eq*_sym*     south
    clk_rx*      south
    rst_rx*      south
    scan_rx*     south
    fec*_sym*    north
    clk_core     north
    cfg_*        west
    rst_core_n   west
    scan_clk     west
    scan_en      west
    test_mode    west
    scan_core_*  west
}
