# ============================================================================
# nbic_top_eco.toml    Sign-off configuration of the metal-fix rehearsal
# ============================================================================

include = ["signoff/nbic_top.limits.toml", "signoff/nbic_top.power.toml"]
design  = "designs/nbic_top_eco.json"

# Build folder, so that the rehearsal can be judged in a folder of its own
[vars]
build = "build"

# The patched RTL's synthesis, which equivalence proves the fixed layout
# against
[files]
synth = "$build/nbic_top_eco/synth.v"
odb   = "$build/nbic_top_eco/final.odb"
gds   = "$build/nbic_top_eco/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The fix rewires spare cells and routes on M1 to M7 only, so the layers
# above stay as they are. The spare flop that holds the header error flag
# joins the clk_core tree as a new sink.
[frozen]
start  = "$build/nbic_top/final.odb"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9"]
except = ["spare_*_SDFHx1_L_*"]
reason = "the header error flag is a spare flop, clocked from reply_word[16]'s leaf"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/nbic_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nbic_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Scan ports are idle in functional mode, but SI pins are checked there too.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "nbic_port"
lef  = "$build/nbic_port/abstract.lef"
gds  = "$build/nbic_port/final.gds"
lib  = { slow = "$build/nbic_port/abstract_SS.lib", typical = "$build/nbic_port/abstract_TT.lib", fast = "$build/nbic_port/abstract_FF.lib" }

# The [power] table (macro powers and bump feed points) stands in
# signoff/nbic_top.power.toml, which make bumps writes.

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_core_in*", "scan_core_out*", "scan_rx*"]
stage  = "layout"
reason = "core scan chains are stitched after placement, and the partition chains are only wired through"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Replies from the partitions into clk_core
[[crossing]]
scheme = "synchroniser"
from   = ["u_port*.acc_ack", "u_port*.cap_done", "u_port*.cap_seq"]
reason = "registered partition replies, each taken through its own nbic_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_port*.acc_rdata"]
reason = "held by the partition while acc_ack is high, and loaded by the agent only after the synchronized acknowledge"

# Requests into the partitions
[[crossing]]
scheme = "other"
from   = ["*acc_req*", "*acc_write*", "*acc_addr*", "*acc_wdata*"]
to     = ["u_port*.acc_*"]
reason = "synchronized and qualified inside nbic_port, whose own sign-off checks that structure"

# Port resets
[[crossing]]
scheme = "other"
from   = ["rst_rx*_n"]
to     = ["u_port*.rst_rx_n"]
modes  = ["func"]
reason = "raw reset passed to the partition, which synchronizes it itself"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_rx*_n"]
to     = ["g_port*.u_reset_seen.meta*"]
modes  = ["func"]
reason = "reset state of each port, taken into clk_core through nbic_sync"

# Core reset
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "raw core reset, asserted asynchronously and released through u_core_reset_sync; its mask of cfg_in_ready and cfg_out_valid goes straight to the pins"
