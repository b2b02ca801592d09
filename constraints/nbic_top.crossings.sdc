# ============================================================================
# nbic_top.crossings.sdc    Top register access and capture crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Bounds
# ----------------------------------------------------------------------------
# Every crossing is written by register or partition pin, never by clock, so
# it still holds in shift mode where every domain runs on scan_clk through
# its own mux and tree. Each leg is bounded to one clk_core period with no
# hold check, because every capture side is a synchronizer or a register
# qualified by one.
set crossing_ps 941

foreach port {0 1 2 3 4 5 6 7} {
    set partition u_port$port
    set slice     "g_port\[$port\]"

    # ------------------------------------------------------------------------
    # Requests into partition N
    # ------------------------------------------------------------------------
    # The agent loads write, address and data while req and ack are low and
    # holds them to the acknowledge. Partition N takes acc_req through its
    # own synchronizer and the rest only while that request is high.
    set requests [get_pins "$partition/acc_req $partition/acc_write $partition/acc_addr* $partition/acc_wdata*"]
    set_max_delay -ignore_clock_latency $crossing_ps -to $requests
    set_false_path -hold -to $requests

    # ------------------------------------------------------------------------
    # Replies from partition N
    # ------------------------------------------------------------------------
    # acc_ack, cap_done and cap_seq are partition registers, each taken into
    # clk_core by the first stage of its own nbic_sync. The partition is a
    # timing model at this level, so its output pins are named as -through.
    set first_stages [get_pins [list \
        $slice.u_agent.u_ack_sync.meta*/D \
        $slice.u_done_sync.meta*/D \
        $slice.u_seq_sync.meta*/D]]
    set replies [get_pins "$partition/acc_ack $partition/cap_done $partition/cap_seq"]
    set_max_delay -ignore_clock_latency $crossing_ps -through $replies -to $first_stages
    set_false_path -hold -through $replies -to $first_stages

    # acc_rdata is a partition register held while acc_ack is high. The agent
    # loads it only after the synchronized acknowledge has risen.
    set read_data [get_pins $partition/acc_rdata*]
    set_max_delay -ignore_clock_latency $crossing_ps -through $read_data
    set_false_path -hold -through $read_data
}
