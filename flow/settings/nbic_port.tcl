# ============================================================================
# nbic_port.tcl    Flow settings of the port partition
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set partition_aspect      3.0
set floorplan_utilization 0.50
set core_margin           1.08
set pin_layer_vertical    M5
set pin_layer_horizontal  M4
set pin_pitch             0.192
set tap_distance          25
set macro_row_halo        2
set partition_views       {}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# One domain: each chain is given by its scan input and output, which are
# ports or instance pins.
set scan_enable_port scan_en
set scan_domains {
    clk_rx {
        {scan_in[0] scan_out[0]}
        {scan_in[1] scan_out[1]}
        {scan_in[2] scan_out[2]}
        {scan_in[3] scan_out[3]}
    }
}
set sync_first_stage {*.meta$*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set max_routing_layer  M6
set routing_adjustment 0.3
set place_density      0.62
set place_padding      0
set port_buffer        BUFx4_ASAP7_75t_L
set setup_margin       0
set repair_tns_pct     20
# One timing-driven pass late in placement, since each pass runs a full
# repair_design (about 100 s at 48,000 cells).
set timing_reweight_overflow 30

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
# BUFx12 throughout, with leaf clusters of about 20 um across: on M5 this
# keeps the insertion well inside the clk_rx budget, which the top's own
# part of the tree shares.
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_buffers          {BUFx12_ASAP7_75t_L}
set clock_cluster_size     24
set clock_cluster_diameter 20
set hold_margin            10
set hold_buffer_pct        8
set memory_clock_pins      {}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# One cluster for each 36-um tile that holds standard cells, placed in
# free sites after the global route: every cell then has spares within
# about 30 um. The kinds are the gates of a small logic fix, the slowest
# flavour of the hold buffer as its delay cell, and the register's own
# scan flop. SPARE_CELLS in the environment overrides spare_cells.
set spare_cells    1
set spare_pitch_um 36
set spare_kinds {
    INVx2_ASAP7_75t_L    2
    BUFx2_ASAP7_75t_L    2
    NAND2x1_ASAP7_75t_L  2
    NOR2x1_ASAP7_75t_L   2
    AOI21x1_ASAP7_75t_L  1
    OAI21x1_ASAP7_75t_L  1
    XOR2x1_ASAP7_75t_L   1
    BUFx2_ASAP7_75t_R    1
    SDFHx1_ASAP7_75t_L   1
}

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------
# Slew and capacitance margin (%) of the repair at global route
set route_slew_margin 20

# Setup margin (ps), rounds and paths a round of the threshold swaps on the
# extracted routed database, which take the last setup and slew misses.
set eco_setup_margin 5
set eco_rounds       4
set eco_paths        500
# Hold margin (ps) of the swaps to a slower flavour on the same database,
# which take the last functional hold misses. Sign-off read the top's port
# paths within 2 ps of this stage's timing (T11e).
set eco_hold_margin  3

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
set utilization_target    57
set utilization_tolerance 3
set pin_sides {
    clk_rx     south
    rst_rx_n   south
    eq_sym*    south
    scan_*     south
    test_mode  south
    fec_sym*   north
    cap_*      north
    acc_*      north
}
