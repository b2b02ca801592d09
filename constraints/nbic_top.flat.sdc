# ============================================================================
# nbic_top.flat.sdc    Partition exceptions for flat timing of the top
# ============================================================================

# Read after nbic_top.func.sdc or nbic_top.shift.sdc, on the top linked with
# the partition netlist. The top bounds some crossings and resets to a pin of
# partition N, which is an endpoint only while the partition is a timing
# model. In the flat netlist that pin is hierarchical, so OpenSTA drops those
# exceptions with a warning, and they are written again here to the
# partition's own registers.

set ports       {0 1 2 3 4 5 6 7}
set crossing_ps 941
set shift       [llength [get_clocks -quiet scan_clk]]

foreach port $ports {
    set partition u_port$port

    # ------------------------------------------------------------------------
    # Request into partition N
    # ------------------------------------------------------------------------
    # From nbic_top.crossings.sdc (requests into partition N) and
    # nbic_port.crossings.sdc (request). The path runs from the agent's
    # acc_req register to the first stage of u_req_sync, so it takes the
    # one-period crossing bound of the Specification, section 7, with no
    # hold check. Any other load of the raw request is left without a
    # bound, so it shows up as an unbounded crossing.
    set request     [get_pins $partition/acc_req]
    set first_stage [get_pins $partition/u_regs.u_req_sync.meta*/D]
    set_max_delay -ignore_clock_latency $crossing_ps -through $request -to $first_stage
    set_false_path -hold -through $request -to $first_stage

    # ------------------------------------------------------------------------
    # Held operands into partition N
    # ------------------------------------------------------------------------
    # From the same two sections (requests into partition N, held operands).
    # The agent loads write, address and data on the clk_core edge on which
    # it raises acc_req and holds them to the acknowledge. The partition uses
    # them only on its execute edge, at least two clk_rx periods (about
    # 1,880 ps) after the edge on which its first synchronizer stage takes
    # the request. The whole path from the agent's registers takes the
    # one-period crossing bound, which is tighter than the two legs of the
    # hierarchical budgets (941 ps and 600 ps) together.
    set operands [get_pins "$partition/acc_write $partition/acc_addr* $partition/acc_wdata*"]
    set_max_delay -ignore_clock_latency $crossing_ps -through $operands
    set_false_path -hold -through $operands

    # ------------------------------------------------------------------------
    # Reset of partition N
    # ------------------------------------------------------------------------
    # The raw rst_rxN_n reaches the clear pins of the partition's u_reset_sync,
    # which takes its release at any phase. In functional mode the top bounds
    # it to the partition pin (nbic_top.func.sdc, resets) and the partition
    # from its pin to those clear pins (nbic_port.func.sdc, reset), so the
    # flat path is bounded to one period. In shift the pin carries its 4 ns
    # input delay and only the removal check is cut, as in
    # nbic_port.shift.sdc (reset), while recovery stays timed.
    set reset_pin [get_ports rst_rx${port}_n]
    set clears    [get_pins "$partition/u_reset_sync.meta*/RESETN $partition/u_reset_sync.stable*/RESETN"]
    if {$shift} {
        set_false_path -hold -from $reset_pin -to $clears
    } else {
        set_max_delay -ignore_clock_latency $crossing_ps -from $reset_pin -to $clears
    }
}
