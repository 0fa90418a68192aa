# ===========================================================================
# eco.mk
# Release 1.2 ECO: patched copy, database edit, sign-off
# ===========================================================================

# The release 1.1 RTL, model, constraints, flow and synthesis script stay
# as they are. The patches below apply to a copy under build/, and the ECO
# stage edits the routed release 1.1 database.
ECO_NAME        := dms_eco
ECO_DIR         := build/$(ECO_NAME)
ECO_SRC         := $(ECO_DIR)/src
ECO_LAYOUT      := $(ECO_DIR)/layout
ECO_HANDOFF     := $(ECO_DIR)/handoff
ECO_CONFIG      := signoff/$(ECO_NAME).toml
ECO_DESIGN      := $(ECO_DIR)/design.json
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))
ECO_SCRIPT      := eco/clip_weight.tcl
ECO_START       := $(LAYOUT_DIR)/6_final.odb

# What the copy holds, so that its own make targets run there
ECO_COPY        := design.json Makefile rtl model tb tests tools scripts constraints flow signoff
ECO_COPY_FILES   = $(shell find $(ECO_COPY) -type f | sort)

# Sub-make of the copy's synthesis, and of the frozen layout targets on the
# ECO's folders. The ECO stage writes 6_route.odb, which the layout targets
# must take as it is.
ECO_SYNTH_MAKE  := $(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_DIR)/synth \
                   EQ_DIR=$(ECO_DIR)/eq
ECO_LAYOUT_MAKE := $(MAKE) --no-print-directory -o $(ECO_LAYOUT)/6_route.odb LAYOUT_DIR=$(ECO_LAYOUT) \
                   HANDOFF_DIR=$(ECO_HANDOFF) POWER_DIR=$(ECO_DIR)/power

.PHONY: eco-copy eco-synth eco-layout eco-handoff eco-bench eco-gate-faults eco-compare \
        eco-lef eco-check-floorplan eco-own-checks eco-signoff eco-eq eco-model-test

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

$(ECO_DIR)/copy.sha256: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(ECO_COPY_FILES) eco/copy_design.py,$(ECO_NAME))

# The cases are written again by the patched model.
$(ECO_SRC)/patched: $(ECO_DIR)/copy.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPY) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && python3 tests/gen_cases.py --directions $(CASE_DIRECTIONS) > gen_cases.log
	python3 eco/copy_design.py $(ECO_SRC)/design.json $(ECO_SRC)/ $(ECO_DESIGN)
	touch $@

$(ECO_DESIGN): $(ECO_SRC)/patched ;

eco-copy: $(ECO_SRC)/patched

# Synthesis of the patched RTL with the release script, and its proof
# against the patched RTL. Sign-off compares the ECO's netlist with it.
eco-synth: $(ECO_SRC)/patched
	$(ECO_SYNTH_MAKE) synth eq

# ---------------------------------------------------------------------------
# ECO stage
# ---------------------------------------------------------------------------

# A new edit clears every later result of the ECO, because the layout
# targets below do not look past 6_route.odb. The sub-make on the ECO's
# folder leaves this rule out.
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT))
$(ECO_LAYOUT)/6_route.odb: $(ECO_SCRIPT) $(ROUTE_COMMON) $(ECO_START)
	rm -rf $(ECO_LAYOUT) $(ECO_HANDOFF)
	mkdir -p $(ECO_LAYOUT)
	cp $(LAYOUT_DIR)/scan_chains.txt $(ECO_LAYOUT)/
	@start=$$(date +%s); \
	ECO_START=$(ECO_START) LAYOUT_DIR=$(ECO_LAYOUT) $(PNR) $(PNR_FLAGS) $(ECO_SCRIPT) > $(ECO_LAYOUT)/6_route.log 2>&1 \
	  || { tail -n 30 $(ECO_LAYOUT)/6_route.log; rm -f $@; exit 1; }; \
	echo "eco      stage time $$(( $$(date +%s) - start )) s" >> $(ECO_LAYOUT)/6_route.rpt
	cat $(ECO_LAYOUT)/6_route.rpt
endif

eco-layout: $(ECO_LAYOUT)/6_route.odb
	$(ECO_LAYOUT_MAKE) finish

eco-handoff: $(ECO_LAYOUT)/6_route.odb
	$(ECO_LAYOUT_MAKE) finish handoff

# ---------------------------------------------------------------------------
# Checks of the patched copy
# ---------------------------------------------------------------------------

ECO_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

eco-bench: $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) --only $(ECO_BENCH_CHECKS) --out build/signoff/eco_bench

eco-gate-faults: $(ECO_SRC)/patched
	cd $(ECO_SRC) && python3 tests/gate_faults.py

# Locked cases under both models: every beat that differs must come from a
# clipped sample under a configuration that breaks the knee rule.
eco-compare: $(ECO_SRC)/patched
	python3 tests/compare_releases.py --patched-model $(ECO_SRC)/model/dms_model.py \
	  --bench $(ECO_SRC) --work $(ECO_DIR)/compare

# ---------------------------------------------------------------------------
# Own checks on the ECO's final netlist
# ---------------------------------------------------------------------------

eco-lef: eco-handoff
	$(KLAYOUT_PYTHON) eco/compare_lef.py $(HANDOFF_DIR)/$(TOP).lef $(ECO_HANDOFF)/$(TOP).lef

eco-check-floorplan: eco-layout
	FLOORPLAN_PLACED_DEF=$(ECO_LAYOUT)/6_final.def FLOORPLAN_START_DEF=$(LAYOUT_DIR)/1_scan.def \
	  LAYOUT_DIR=$(ECO_LAYOUT) $(PNR) $(PNR_FLAGS) $(FLOORPLAN_CHECK)

eco-own-checks: eco-handoff
	@status=0; \
	for check in scan-shift xprop handoff-readback; do \
	  $(ECO_LAYOUT_MAKE) $$check || status=1; \
	done; \
	POWER_SCENES=blend $(ECO_LAYOUT_MAKE) power || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan || status=1; \
	$(MAKE) --no-print-directory eco-lef || status=1; \
	exit $$status

eco-signoff: eco-synth eco-handoff
	@status=0; \
	signoff run $(ECO_CONFIG) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# The ECO's final netlist against the patched RTL, by the equivalence
# checker, as for the placed netlist of the release
eco-eq: eco-synth eco-layout
	$(ECO_SYNTH_MAKE) PLACED_DB=$(ECO_LAYOUT)/6_final.odb eq-placed

eco-model-test: $(ECO_SRC)/patched
	cd $(ECO_SRC) && python3 -m pytest -q model
