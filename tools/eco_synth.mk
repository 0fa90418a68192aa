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
