# ===========================================================================
# twc_lane.toml    Sign-off configuration of the lane
# ===========================================================================

include = "signoff/twc_lane.limits.toml"
design  = "designs/twc_lane.json"

[files]
synth = "build/twc_lane/1_synth.v"
odb   = "build/twc_lane/final.odb"
gds   = "build/twc_lane/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/twc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/twc_lane.shift.sdc"]

# ---------------------------------------------------------------------------
# Lane port bench
# ---------------------------------------------------------------------------
# The top-level bench sees the lane only through the top. This bench holds
# the lane's own result and defect-map ports to their timing.

[[extra_bench]]
top      = "twc_lane_tb"
files    = ["tb/twc_lane_tb.sv"]
plusargs = ["+test=lane"]

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Unread inputs
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["in_cap_sol"]
reason = "the lane starts a line on in_line_start from the top's line timer, which has already qualified cap_sol; the pin stays in the own-input group so that thru_fwd carries the same bits at the same places"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "ring_rst_n"]
reason = "in shift mode test_mode bypasses every reset synchronizer, so both resets reach the flops straight from the pins"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "ring_rst_n"]
reason = "each reset asserts asynchronously in its own domain and in step with the clock in the other, and is released through twc_reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_stop.request_toggle", "u_ring_stop.acknowledge_toggle",
          "u_ring_stop.status_toggle", "u_ring_stop.status_acknowledge"]
reason = "toggles of the settings and status handshakes, each through twc_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_stop.transfer", "u_ring_stop.status_hold"]
reason = "held words, loaded on the far side only after the synchronized toggle arrives"

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Main clock pins give 5.0 ns of the 10 ns to the outside and ring pins
# 24 ns of the 40 ns. In shift mode scan_in and scan_en get 10.0 ns of the
# 40 ns shift period and scan_out 5.0 ns, the figures that flat timing of
# the routed top covers with margin. The early figures come from the same
# runs (bus plan, section 5.2).

[[timing.port]]
name     = "in_*"
input_ns = [-0.5, 5.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "thru_fwd_in*"
input_ns = [-0.4, 5.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "thru_ret_in*"
input_ns = [-0.2, 5.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "out_*"
output_ns = [-0.8, 5.0]
load_ff   = 20

[[timing.port]]
name      = "thru_fwd_out*"
output_ns = [-0.1, 5.0]
load_ff   = 20

[[timing.port]]
name      = "thru_ret_out*"
output_ns = [-0.8, 5.0]
load_ff   = 20

[[timing.port]]
name     = "ring_in_*"
input_ns = [-0.2, 24.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "ring_out_*"
output_ns = [0.0, 24.0]
load_ff   = 20

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [-0.4, 5.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [-0.4, 10.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [-0.1, 5.0]
load_ff   = 20

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [-0.1, 5.0]
load_ff   = 20

[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [1.3, 10.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name   = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name   = "ring_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name   = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "ring_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "scan_en"
driver = "sg13g2_buf_4"

# ---------------------------------------------------------------------------
# Goals of release 1.1
# ---------------------------------------------------------------------------
# Lane power at the workload, 20% below the 24.94 mW of release 1.0.

[[goal]]
figure = "power_mw"
max    = 20.0
