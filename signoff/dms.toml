# ============================================================================
# dms.toml
# Sign-off configuration of level dms
# ============================================================================

include = "signoff/dms.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
[files]
synth = "build/dms/synth/dms_synth.v"
def   = "build/dms/layout/6_final.def"
gds   = "build/dms/layout/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dms_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dms_shift.sdc"]

# ----------------------------------------------------------------------------
# Line buffer SRAMs
# ----------------------------------------------------------------------------
# The project's model takes the bench's planted faults and records the
# self-test's accesses. Without a fault it reads and writes as the kit's
# model does.
[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = "tb/sram_2p_model.sv"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan registers are swapped in and stitched into eight chains by the layout flow; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n keeps its input budget, so its release is timed at the synchronizer,
# and is also named here so that the raw reset is checked to reach the
# synchronizer alone.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "assertion is asynchronous and the release passes the two-stage synchronizer dms_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the synchronizer so that scan controls every clear, and rst_n stays high while the chains shift"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
# Resets that fall in the low phase of clk, inputs presented late in the
# cycle, and the self-test's output clear
[[extra_bench]]
top      = "dms_reset_tb"
files    = ["tb/sram_2p_model_pkg.sv", "tests/dms_reset_tb.sv"]
plusargs = ["+test=reset_blanking", "+test=reset_row", "+test=reset_packet", "+test=reset_selftest",
            "+test=selftest_row", "+test=late_inputs +input_delay_ns=6.3"]
