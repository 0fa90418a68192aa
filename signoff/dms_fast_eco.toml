# ============================================================================
# dms_fast_eco.toml
# Sign-off configuration of the release 2.2 ECO, level dms_fast_eco
# ============================================================================

include = "signoff/dms_fast_eco.limits.toml"
design  = "build/dms_eco/design.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The netlist of the patched RTL, synthesized with the release script, and
# the ECO's final layout
[files]
synth = "build/dms_eco/synth/dms_synth.v"
def   = "build/dms_eco/layout/6_final.def"
gds   = "build/dms_eco/layout/6_final.gds"

# ----------------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------------
# The routed release 2.1 layout. The limits keep every cell, fill included,
# and the layers from Via3 upwards.
[frozen]
start = "build/dms/layout/6_final.def"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dms_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dms_shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The workload runs at the grade's own clock. The bench takes the first
# period given.
[power]
workload = "+test=workload +cases=build/dms_eco/src/tests/cases/ +period_ns=8.016"

# ----------------------------------------------------------------------------
# Line buffer SRAMs
# ----------------------------------------------------------------------------
# The project's model takes the bench's planted faults and records the
# self-test's accesses. Without a fault it reads and writes as the kit's
# model does.
[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = "build/dms_eco/src/tb/sram_2p_model.sv"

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
