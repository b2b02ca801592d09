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
# The clk_rxN input and output registers follow partition N's chains, from
# the partition's scan outputs to the top's scan pins. The partition's scan
# inputs stay on the top's pins as synthesized, so that the partition
# instance is equivalent to its synthesized netlist.
set scan_enable_port  scan_en
set sync_first_stage {*.meta$*}
set scan_domains [list clk_core [lmap chain {0 1 2 3} {
    list "scan_core_in\[$chain\]" "scan_core_out\[$chain\]"
}]]
for {set port 0} {$port < 8} {incr port} {
    lappend scan_domains clk_rx$port [lmap chain {0 1 2 3} {
        list "u_port$port/scan_out\[$chain\]" "scan_rx${port}_out\[$chain\]"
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
# Design 4 of the clk_core distribution is built by default. Design 3 is
# the tree of release 1.5 (run T17), kept for comparison: it reads 404.0 ps
# of insertion at SS against the specification's 350 ps.
set clock_tree_design 4

# Each clock mux is fixed at its pin with a stronger drive and a repeater
# beside it. clk_core has a second repeater at the middle of its loads,
# where the builder starts, and spans 440 um around the keep-out, so its
# trunk and tree use SLVT buffers (in LVT the tree alone took 300 ps of the
# 350 ps insertion target). A clk_rx tree started at the middle of its
# loads sat north of the partition and ran its south branch 110 um off.
set clock_mux_cell         AO21x2_ASAP7_75t_L
set clock_trunk_buffer     BUFx16f_ASAP7_75t_SL
set clock_trunks {
    clk_core  2
    clk_rx*   1
}

# In design 4 the muxes are SLVT (5 ps less at SS), and the second clk_core
# repeater stands halfway from the first to the middle of the loads, where
# the tree builder puts its root buffer. Beside the root, it left 172 um of
# wire to the first repeater, whose far end took 34.5 ps and 112 ps of
# slew (run T17x); halved, the trunk reads 20 ps less at the tree stage.
if {$clock_tree_design >= 4} {
    set clock_mux_cell    AO21x2_ASAP7_75t_SL
    set clock_trunk_reach {clk_core 0.5}
}

# Each clk_rx tree leaves its partition's north registers (the FEC output
# registers, 270 um from the pin) to a branch of repeaters up the channel,
# delayed to arrive with the input registers. Built as one tree, a branch
# crossed the partition and the input registers spread over 180 ps.
set clock_branches      clk_rx*
set branch_spacing      80
set branch_delay_buffer BUFx2_ASAP7_75t_L
set branch_delay_ps     18

# scan_clk runs from its gate at the pin to the nine clock muxes as a star
# of repeaters, with delay buffers at each mux so that every domain's
# registers take the shift clock at the same mean time.
set scan_clock_port   scan_clk
set scan_star_buffer  BUFx12f_ASAP7_75t_L
set scan_star_spacing 80

# Tree builder options. The leaves take 36 registers within 24 um, which
# saves a level of the clk_core tree. One call builds every tree, since the
# builder's second characterization in a session stops with CTS-0065.
set clock_tree_options {
    * {-root_buf BUFx16f_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_SL
       -sink_clustering_size 36 -sink_clustering_max_diameter 24 -obstruction_aware}
}
# Design 4 builds the inner levels of BUFx16f and keeps BUFx12 at the
# leaves, 21 ps less at the tree stage on T16's placement. BUFx16f leaves
# raised the skew to 58 ps and BUFx24 read later (run T17x).
if {$clock_tree_design >= 4} {
    set clock_tree_options {
        * {-root_buf BUFx16f_ASAP7_75t_SL -buf_list BUFx16f_ASAP7_75t_SL
           -sink_clustering_buffer BUFx12_ASAP7_75t_SL
           -sink_clustering_size 36 -sink_clustering_max_diameter 24 -obstruction_aware}
    }
}

# Leaf buffer of a register that the tree builder joined to an upper level
set stray_clock_buffer     BUFx12_ASAP7_75t_SL

# Clock slew limit (ps) of a register's clock pin at SS on the extracted
# routed tree. Sign-off limits clock slew to 60 ps at TT, and the tree is
# built to meet it at the slow corner; a leaf over this figure is split in
# the eco stage. The figure also bounds the skew balance's slower leaves.
set clock_leaf_slew_ps     58
# Skew window (ps) of each clock's registers on the extracted delays, which
# the eco stage's leaf balance aims at: the specification's 80 ps for
# clk_core, less 6 ps for the finished routes and extraction.
set skew_balance           {clk_core 74}

# Design 4 splits such leaves at global route instead, ahead of the
# detailed route. The global route estimate reads a leaf's clock slew 3 to
# 10 ps above the extracted wires (run T16: clkbuf_leaf_114 at 80.7 ps
# against 70.7 ps, the next at 61.8 against 53.5 ps), so a leaf is split
# there above 62 ps. Clock nets are given a Prim-Dijkstra topology that
# weighs the path from the driver. It was meant for the net of
# clkbuf_4_0__f, which reaches clkbuf_leaf_162, 22 um from its driver,
# through 110 um of wire around u_capbuf2's macro (run T16: 38.6 ps
# extracted against 9.9 ps estimated), but that net kept its loop with it
# (run T18x, build c4).
if {$clock_tree_design >= 4} {
    set clock_leaf_route_slew_ps 62
    set clock_routing_alpha      0.8
}

# An SRAM clock pin is hung by a buffer of its own (about 25 ps) on a tree
# net within this distance (um).
set offset_reach           120
# The correction on the finished tree looks a little further: u_power0's
# offset buffer stands 120.3 um from the nearest leaf driver and 134 um from
# the level-3 buffer whose arrival fits it (run T11's tree), and stayed 51 ps
# late at 120.
set offset_correction_reach 150
set offset_buffer          BUFx12_ASAP7_75t_SL
set offset_buffer_ps       25
# In design 4 the offsets are corrected again on the global routes, which
# read them within 8 ps of the extracted wires (run T17x: u_state0 at
# +17.7 ps against +25.9 ps). A buffer more than 10 ps off is tried on the
# four tree nets in reach that rank best, each routed and timed.
if {$clock_tree_design >= 4} {
    set offset_route_limit 10
    set offset_route_tries 4
}
# The eco stage trims an offset more than this off on the extracted wires
# (ps), half the tolerance, so that the shift hold buffers and leaf splits
# that follow leave it inside.
set offset_trim_limit      12

# Hold is repaired with 15 ps in hand, since the rx input registers came
# 15 ps later against their clock's mean after routing than estimated (T6f).
set hold_margin            15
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
# corner, from the clock tree paths of its views), for the clock figures.
# The tree builder takes it from the views themselves.
set partition_clock_pin clk_rx
set partition_insertion {
    SS  {190 204 218}
    FF  {119 129 138}
}

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------
# Micro-bumps on a checkerboard over the M9 mesh, VDD and VSS alternating,
# so that each rail's bumps stand 61 um apart on the diagonal.
set bump_pitch 43.2
set bump_pad   16.0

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
# Constraints whose hold is repaired in a session of its own ahead of the
# functional repair at global route, and the derate added to clock paths
# there. On T9's tree 0.025 gave 36 ps more at the worst port path (1,496
# endpoints, 2,967 buffers).
set shift_sdc          constraints/nbic_top.shift.sdc
set shift_clock_derate 0.025
# Extra hold margin (ps) on the port paths of the shift session, as a lower
# minimum input delay on those ports alone. Run T14 read rst_rx2_n and
# rst_rx1_n into their ports' u_reset_seen 48 ps worse once extracted than
# this session had, and rst_core_n into u_cfg_engine.reply_word within 1 ps
# of zero, and the port hold buffers that the eco stage then put in cost a
# detailed route of the whole top, which moved the clk_core wires around
# u_cfg_engine (func setup -54.6 ps and skew 94.8 ps at sign-off). Flat
# timing reads the scan inputs of the partitions about 11 ps worse than the
# partition's view does (run T13e: -3.5 ps flat against +7.6 ps; T14: -6.9
# ps flat), so they take 20 ps.
set shift_port_hold_margins {
    rst_core_n    50
    rst_rx*_n     50
    scan_rx*_in*  20
}

# Registers that the eco stage's shift swaps may move a flavour slower when
# they launch an output path: the rx I/O registers, whose functional paths
# to the FEC pins and into the partitions kept 75 ps of setup or more at SS
# (T11e).
set shift_swap_registers {fec*_sym* *u_rx_io.eq_sym*}

# Slew and capacitance margin (%) of the repair at global route
set route_slew_margin 20

# Setup margin (ps), rounds and paths a round of the threshold swaps on the
# extracted routed database, which take the last setup and slew misses.
# Sign-off read the top's worst path 5 ps worse than this stage (T6f).
set eco_setup_margin 15
set eco_rounds       4
set eco_paths        500
# Hold margin (ps) of the swaps to a slower flavour on the same database,
# which take the last functional hold misses. Sign-off read the top's port
# paths within 2 ps of this stage's timing (T11e).
set eco_hold_margin  3

# Hold buffers on the routed database for the shift port paths that the
# swaps leave short (see eco_hold.tcl): the cell, the rounds (one buffer a
# path each) and the margin (ps) over the extracted slack at SS and FF.
# Sign-off read T11e's port paths within 2 ps of that session's reading.
# The buffers cost a detailed route of the whole top (T13: two buffers for
# paths at +5.9 and +7.6 ps had not routed after 25 minutes), so the margin
# covers only that difference.
set port_hold_buffer BUFx2_ASAP7_75t_R
set port_hold_rounds 4
set port_hold_margin 3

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
