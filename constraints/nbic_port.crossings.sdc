# ============================================================================
# nbic_port.crossings.sdc    Port partition register access crossing
# ============================================================================

# ----------------------------------------------------------------------------
# Request
# ----------------------------------------------------------------------------
# acc_req comes from the port access agent in clk_core and is bounded by
# port, not by clock, so the bound also holds in shift mode. It is bounded to
# the first stage of its synchronizer only, so any other load of the raw
# request shows up unconstrained.
set_max_delay -ignore_clock_latency 300 -from [get_ports acc_req] \
    -to [get_pins {u_regs.u_req_sync.meta*/D}]

# ----------------------------------------------------------------------------
# Held operands
# ----------------------------------------------------------------------------
# The agent loads write, address and data on the clk_core edge on which it
# raises acc_req, and holds them to the acknowledge. They are used only on
# the execute edge, which comes at least two clk_rx periods (about 1,880 ps)
# after the edge on which the first synchronizer stage takes the request.
# The top's leg (941 ps) and this one (600 ps) fit in those two periods.
set_max_delay -ignore_clock_latency 600 -from [get_ports {acc_write acc_addr* acc_wdata*}]

# ----------------------------------------------------------------------------
# Replies
# ----------------------------------------------------------------------------
# Registered replies, taken in clk_core through a synchronizer (acc_ack,
# cap_done, cap_seq) or qualified by the synchronized acknowledge (acc_rdata,
# held while acc_ack is high). The top bounds its own leg to 941 ps.
set_max_delay -ignore_clock_latency 300 -to [get_ports {acc_ack cap_done cap_seq}]
set_max_delay -ignore_clock_latency 300 -to [get_ports acc_rdata*]
