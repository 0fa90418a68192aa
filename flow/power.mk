# ===========================================================================
# power.mk
# Power ratios of the routed netlist, or of placement before routing
# ===========================================================================

# PNR, PNR_FLAGS and the layout folder come from the tool include and the
# top Makefile.
POWER_DIR       ?= build/dms/power
POWER_THREADS   ?= 2

ROUTED_NETLIST  := $(LAYOUT_DIR)/6_final.v
ROUTED_SPEF     := $(LAYOUT_DIR)/6_final_nominal.spef
PLACED_POWER_V  := $(POWER_DIR)/$(DESIGN)_placed.v
PLACED_SPEF     := $(POWER_DIR)/$(DESIGN)_placed.spef

# ---------------------------------------------------------------------------
# Netlist and parasitics
# ---------------------------------------------------------------------------

# The routed netlist is measured with its nominal extraction. With
# POWER_STAGE=placed the placed netlist is measured with parasitics
# estimated from placement, and its figures are estimates.
POWER_STAGE     ?= routed

ifeq ($(POWER_STAGE),placed)
POWER_NETLIST   ?= $(PLACED_POWER_V)
POWER_SPEF      ?= $(PLACED_SPEF)
else
POWER_NETLIST   ?= $(ROUTED_NETLIST)
POWER_SPEF      ?= $(ROUTED_SPEF)
endif

$(PLACED_POWER_V) $(PLACED_SPEF) &: tools/power_netlist.tcl flow/config.tcl $(PLACED_DB)
	@mkdir -p $(POWER_DIR)
	POWER_DB=$(PLACED_DB) POWER_NETLIST=$(PLACED_POWER_V) POWER_SPEF=$(PLACED_SPEF) \
	    $(PNR) $(PNR_FLAGS) tools/power_netlist.tcl > $(POWER_DIR)/netlist.log 2>&1 \
	    || { tail -n 20 $(POWER_DIR)/netlist.log; rm -f $(PLACED_POWER_V) $(PLACED_SPEF); exit 1; }

$(PLACED_POWER_V) $(PLACED_SPEF): private PNR_THREADS := $(POWER_THREADS)

# ---------------------------------------------------------------------------
# Measurement
# ---------------------------------------------------------------------------

.PHONY: power

power: private PNR_THREADS := $(POWER_THREADS)
power: $(POWER_NETLIST) $(POWER_SPEF)
	POWER_DIR=$(POWER_DIR) SIM_THREADS=$(POWER_THREADS) POWER_ENGINE="$(PNR) $(PNR_FLAGS)" \
	    scripts/power_ratios.sh $(POWER_NETLIST) $(POWER_SPEF)

# The same scenes at the 124.75 MHz grade: the simulation's clock and the
# power analysis' constraints take the fast grade's period.
.PHONY: power-fast

power-fast:
	$(MAKE) --no-print-directory power POWER_DIR=build/dms/power_125mhz POWER_PERIOD_NS=8.016 \
	    POWER_SDC=$(SDC_FAST_FUNC)

# ---------------------------------------------------------------------------
# Cell power against the Liberty tables
# ---------------------------------------------------------------------------

# The samples come from the netlist copy and the dark dump that make power
# leaves in POWER_DIR when POWER_KEEP_DUMPS=1.
POWER_CELLS_DIR ?= build/dms/power_cells

.PHONY: power-cells

power-cells: private PNR_THREADS := $(POWER_THREADS)
power-cells:
	POWER_CELLS_DIR=$(POWER_CELLS_DIR) POWER_ENGINE="$(PNR) $(PNR_FLAGS)" \
	    POWER_CHECK_ENGINE="$(STA) -no_init -no_splash -exit" \
	    scripts/power_cells.sh $(POWER_DIR)/inputs/$(notdir $(POWER_NETLIST)) \
	    $(POWER_DIR)/inputs/$(notdir $(POWER_SPEF)) $(POWER_DIR)/dark.vcd

# ---------------------------------------------------------------------------
# Glitch share
# ---------------------------------------------------------------------------

# Two rows of the full-load and dark windows of the last make power,
# simulated without and with the routed netlist's typical delays.
GLITCH_DIR ?= build/dms/glitch

.PHONY: glitch-share

glitch-share: private PNR_THREADS := $(POWER_THREADS)
glitch-share: $(POWER_NETLIST) $(POWER_SPEF)
	GLITCH_DIR=$(GLITCH_DIR) SIM_THREADS=$(POWER_THREADS) POWER_ENGINE="$(PNR) $(PNR_FLAGS)" \
	    scripts/glitch_share.sh $(POWER_NETLIST) $(POWER_SPEF) $(POWER_DIR)/windows.txt
