# ============================================================================
# nbic_port.toml    Sign-off configuration of the port partition
# ============================================================================

include = "signoff/nbic_port.limits.toml"
design  = "designs/nbic_port.json"

[files]
synth = "build/nbic_port/synth.v"
odb   = "build/nbic_port/final.odb"
gds   = "build/nbic_port/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/nbic_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nbic_port.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The partition's share of the top's register-to-register paths, derived in
# the constraints from the top floorplan. Access ports carry no budget, since
# they are crossings bounded by set_max_delay.
[[timing.port]]
name      = ["eq_sym*"]
modes     = ["func"]
input_ns  = [0.0, 0.150]

[[timing.port]]
name      = ["fec_sym*"]
modes     = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = ["cap_wen", "cap_waddr*", "cap_wdata*"]
modes     = ["func"]
output_ns = [-0.050, 0.200]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after placement, and scan_out is tied low in the RTL"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["acc_req"]
reason = "request of the clk_core port access agent, taken through u_regs.u_req_sync"

[[crossing]]
scheme = "qualified"
from   = ["acc_write", "acc_addr", "acc_wdata"]
reason = "held by the agent from request to acknowledge and used only while the synchronized request is high"

[[crossing]]
scheme = "reset"
from   = ["rst_rx_n"]
modes  = ["func"]
reason = "raw port reset, asserted asynchronously and released through u_reset_sync"
