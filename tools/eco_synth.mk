# ============================================================================
# eco_synth.mk
# Synthesis rule of the ECO term on spare kinds
# ============================================================================

$(ECO_TERM): $(ECO_TERM_RTL) tools/eco_synth.tcl flow/config.tcl
	mkdir -p $(ECO_TERM_DIR)
	ECO_TERM_DIR=$(ECO_TERM_DIR) ECO_TERM_RTL=$(ECO_TERM_RTL) ECO_SPARE_CELLS="$(ECO_SPARE_CELLS)" \
	  $(SYNTH) tools/eco_synth.tcl > $(ECO_TERM_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_TERM_DIR)/synth.log; exit 1; }
	cat $(ECO_TERM_DIR)/header_term_cells.rpt

# ----------------------------------------------------------------------------
# ECO netlist against the synthesized patch
# ----------------------------------------------------------------------------
# The reference is the netlist that synthesis makes of the patched RTL,
# read as a design of its own. Both jobs start from three clocks of reset,
# with scan held off and the scan outputs taken off both netlists, as the
# placed netlist of the release is proved.
ECO_EQ_DIR := $(ECO_DIR)/eq_synth

$(ECO_EQ_DIR)/$(TOP)_ref.v: $(ECO_DIR)/synth/$(DESIGN)_synth.v
	mkdir -p $(@D)
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $@.found -o $@ $< > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(ECO_EQ_DIR)/$(TOP)_eco.v: $(ECO_LAYOUT)/6_final.odb tools/placed_netlist.tcl
	mkdir -p $(@D)
	PLACED_DB=$< PLACED_NETLIST=$@ $(PNR) $(PNR_FLAGS) tools/placed_netlist.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }

$(ECO_EQ_DIR)/pass: $(ECO_EQ_DIR)/$(TOP)_ref.v $(ECO_EQ_DIR)/$(TOP)_eco.v tools/eqcheck.yaml.in
	$(call eq_job,$(ECO_EQ_DIR)/func,$(ECO_EQ_DIR)/$(TOP)_ref.v,$(ECO_EQ_DIR)/$(TOP)_eco.v,,scan_en: 0$(comma) test_mode: 0,on,rst_n: 0)
	$(call eq_job,$(ECO_EQ_DIR)/test,$(ECO_EQ_DIR)/$(TOP)_ref.v,$(ECO_EQ_DIR)/$(TOP)_eco.v,,scan_en: 0,off,rst_n: 0)
	touch $@
