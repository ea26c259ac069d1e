# ============================================================================
# twc_top.toml    Sign-off configuration of the top level
# ============================================================================

include = "signoff/twc_top.limits.toml"
design  = "designs/twc_top.json"
patience = 3

[vars]
lane = "build/twc_lane"

[files]
synth = "build/twc_top/synth.v"
odb   = "build/twc_top/final.odb"
gds   = "build/twc_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/twc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/twc_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Ports the specification leaves without a budget
# ----------------------------------------------------------------------------
# Clock, reset and test inputs take the specification's driver.
[[timing.port]]
name   = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "ring_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "*rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "scan_en"
driver = "sg13g2_buf_4"

# Scan data is idle in operation and shifts at 25 MHz in test.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 2.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 2.0]
load_ff   = 20

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 8.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 8.0]
load_ff   = 20

[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [1.0, 4.0]
driver   = "sg13g2_buf_4"

# The streams and the ring stand still while shifting.
[[timing.port]]
name     = "cap_*"
modes    = ["shift"]
input_ns = [0.0, 8.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "ref_*"
modes    = ["shift"]
input_ns = [0.0, 8.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "dm_*"
modes     = ["shift"]
output_ns = [0.0, 8.0]
load_ff   = 20

[[timing.port]]
name      = "sum_*"
modes     = ["shift"]
output_ns = [0.0, 8.0]
load_ff   = 20

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 16.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 16.0]
load_ff   = 20

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "twc_lane"
lef  = "$lane/twc_lane.lef"
gds  = "$lane/final.gds"
lib  = { slow = "$lane/twc_lane_slow.lib", typical = "$lane/twc_lane_typ.lib", fast = "$lane/twc_lane_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops become scan flops and their segments are stitched during layout, after the lanes' chains"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_lane*.rst_n", "u_lane*.ring_rst_n"]
modes  = ["func"]
reason = "each lane takes both raw resets and releases them through its own twc_reset_sync, which the lane's sign-off checks"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously in its own domain and in step with the clock in the other, and is released through twc_reset_sync in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan test bypasses the reset synchronizers, and both resets are held inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_stop.commit_toggle", "u_ring_stop.commit_ack", "u_ring_stop.status_toggle", "u_ring_stop.status_ack"]
reason = "toggle handshake of the top's ring stop, each toggle through twc_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_stop.status_hold"]
reason = "status sample held in the clk domain until the ring side sees the status toggle"
