# ===========================================================================
# eco.mk
# Release 2.2 metal-only ECO: patched copy, spare edit, sign-off
# ===========================================================================

# The release 2.1 RTL, model, bench, constraints, flow and synthesis script
# stay as they are. The patches below apply to a copy under build/, and the
# ECO stage edits the routed release 2.1 database.
ECO_NAME        := dms_eco
ECO_FAST_NAME   := dms_fast_eco
ECO_DIR         := build/$(ECO_NAME)
ECO_SRC         := $(ECO_DIR)/src
ECO_LAYOUT      := $(ECO_DIR)/layout
ECO_HANDOFF     := $(ECO_DIR)/handoff
ECO_CONFIG      := signoff/$(ECO_NAME).toml
ECO_FAST_CONFIG := signoff/$(ECO_FAST_NAME).toml
ECO_DESIGN      := $(ECO_DIR)/design.json
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))
ECO_START       := $(LAYOUT_DIR)/6_final.odb
ECO_START_DEF   := $(LAYOUT_DIR)/6_final.def

# What the copy holds, so that its own make targets run there
ECO_COPY        := design.json Makefile rtl model tb tests tools scripts constraints flow signoff
ECO_COPY_FILES   = $(shell find $(ECO_COPY) -type f | sort)

# Sub-make of the copy's synthesis
ECO_SYNTH_MAKE  := $(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_DIR)/synth \
                   EQ_DIR=$(ECO_DIR)/eq

.PHONY: eco-copy eco-synth eco-bench eco-model-test eco-cases-check eco-ci-bench

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

$(ECO_DIR)/copy.sha256: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(ECO_COPY_FILES),$(ECO_NAME))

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

# Every case of release 2.1 must come out of the patched model unchanged.
eco-cases-check: $(ECO_SRC)/patched
	@status=0; \
	for file in tests/cases/*.hex; do \
	  cmp -s $$file $(ECO_SRC)/$$file || { echo "CASES FAIL: $$file differs under the patched model"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "CASES PASS: $$(ls tests/cases/*.hex | wc -l) files of release 2.1 unchanged"; \
	exit $$status

eco-model-test: $(ECO_SRC)/patched
	cd $(ECO_SRC) && python3 -m pytest -q model

# Synthesis of the patched RTL with the release script, and its proof
# against the patched RTL. Sign-off compares the ECO's netlist with it.
eco-synth: $(ECO_SRC)/patched
	$(ECO_SYNTH_MAKE) synth eq

ECO_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

# The patched copy's bench as CI runs it
eco-ci-bench: $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_ci

eco-bench: $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) --only $(ECO_BENCH_CHECKS) --out build/signoff/eco_bench

# ---------------------------------------------------------------------------
# ECO stage
# ---------------------------------------------------------------------------

ECO_TERM_RTL    := eco/header_term.sv
ECO_TERM_DIR    := $(ECO_DIR)/term
ECO_TERM        := $(ECO_TERM_DIR)/header_term.v
ECO_SPARE_CELLS := $(shell awk '/^set spare_gates \{/ {inside = 1; next} inside && /^\}/ {inside = 0} inside {print $$2}' flow/config.tcl)
ECO_STAGE       := eco/header_eco.tcl eco/map_spares.py eco/splice_def.py eco/eco_load.tcl

# Sub-make of the frozen layout targets on the ECO's folders. The ECO stage
# writes 7_eco.odb, which the layout targets must take as it is.
ECO_LAYOUT_MAKE := $(MAKE) --no-print-directory -o $(ECO_LAYOUT)/7_eco.odb LAYOUT_DIR=$(ECO_LAYOUT) \
                   HANDOFF_DIR=$(ECO_HANDOFF) POWER_DIR=$(ECO_DIR)/power

.PHONY: eco-term eco-layout eco-handoff

include tools/eco_synth.mk

eco-term: $(ECO_TERM)

# The stage edits and routes the start database, the splice takes the new
# wiring into the start's DEF, and the spliced DEF becomes the stage
# database. A new edit clears every later result of the ECO, because the
# layout targets below do not look past 7_eco.odb. The sub-make on the
# ECO's folder leaves these rules out.
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT))
$(ECO_LAYOUT)/7_eco.odb: $(ECO_STAGE) $(ROUTE_COMMON) $(ECO_START) $(ECO_START_DEF) $(ECO_TERM)
	rm -rf $(ECO_LAYOUT) $(ECO_HANDOFF)
	mkdir -p $(ECO_LAYOUT)
	cp $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/spare_groups.txt $(ECO_LAYOUT)/
	@start=$$(date +%s); \
	ECO_START=$(ECO_START) ECO_TERM_NETLIST=$(ECO_TERM) LAYOUT_DIR=$(ECO_LAYOUT) \
	  $(PNR) $(PNR_FLAGS) eco/header_eco.tcl > $(ECO_LAYOUT)/7_eco_route.log 2>&1 \
	  || { tail -n 30 $(ECO_LAYOUT)/7_eco_route.log; exit 1; }; \
	python3 eco/splice_def.py $(ECO_START_DEF) $(ECO_LAYOUT)/7_eco_route.def $(ECO_LAYOUT)/eco_nets.txt \
	  $(ECO_LAYOUT)/7_eco_spliced.def || exit 1; \
	ECO_SPLICED_DEF=$(ECO_LAYOUT)/7_eco_spliced.def LAYOUT_DIR=$(ECO_LAYOUT) \
	  $(PNR) $(PNR_FLAGS) eco/eco_load.tcl > $(ECO_LAYOUT)/7_eco.log 2>&1 \
	  || { tail -n 30 $(ECO_LAYOUT)/7_eco.log; rm -f $@; exit 1; }; \
	echo "eco      stage time $$(( $$(date +%s) - start )) s" >> $(ECO_LAYOUT)/7_eco.rpt
	cat $(ECO_LAYOUT)/7_eco_route.rpt $(ECO_LAYOUT)/7_eco.rpt
endif

eco-layout: $(ECO_LAYOUT)/7_eco.odb
	$(ECO_LAYOUT_MAKE) finish

eco-handoff: $(ECO_LAYOUT)/7_eco.odb
	$(ECO_LAYOUT_MAKE) finish handoff

# ---------------------------------------------------------------------------
# Own checks on the ECO's final netlist
# ---------------------------------------------------------------------------

.PHONY: eco-spares eco-layers eco-lef eco-check-floorplan eco-power eco-own-checks eco-eq \
        eco-signoff eco-views eco-term-timing

# The hand-off's spare list leaves out the spares that the ECO took.
eco-spares: eco-handoff
	python3 eco/spare_list.py $(ECO_LAYOUT)/6_final.def $(HANDOFF_DIR)/spare_cells.txt \
	  $(ECO_HANDOFF)/spare_cells.txt

eco-layers: eco-layout
	$(KLAYOUT_PYTHON) eco/compare_layers.py $(FINAL_GDS) $(ECO_LAYOUT)/6_final.gds $(FINAL_DEF) \
	  $(ECO_LAYOUT)/6_final.def --map $(GDS_LAYER_MAP) \
	  --frozen Via3,Metal4,Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2 --report $(ECO_LAYOUT)/layers.txt

eco-lef: eco-handoff
	python3 eco/compare_lef.py $(HANDOFF_DIR)/$(TOP).lef $(ECO_HANDOFF)/$(TOP).lef

eco-check-floorplan: eco-layout
	FLOORPLAN_USED_SPARES=$(ECO_LAYOUT)/eco_connections.txt FLOORPLAN_PLACED_DEF=$(ECO_LAYOUT)/6_final.def \
	  FLOORPLAN_START_DEF=$(LAYOUT_DIR)/1_scan.def \
	  LAYOUT_DIR=$(ECO_LAYOUT) $(PNR) $(PNR_FLAGS) $(FLOORPLAN_CHECK)

eco-power: eco-handoff
	$(ECO_LAYOUT_MAKE) power
	$(ECO_LAYOUT_MAKE) power POWER_DIR=$(ECO_DIR)/power_125mhz POWER_PERIOD_NS=8.016 POWER_SDC=$(SDC_FAST_FUNC)

# Slack of the paths through the header term, both grades at both corners
eco-term-timing: eco-handoff
	@for grade in $(SDC_FUNC) $(SDC_FAST_FUNC); do \
	  for corner in slow fast; do \
	    echo "=== header term, $$grade, $$corner corner"; \
	    LAYOUT_CORNER=$$corner LAYOUT_DIR=$(ECO_LAYOUT) LAYOUT_SDC=$$grade \
	      $(PNR) $(PNR_FLAGS) eco/report_term.tcl > $(ECO_LAYOUT)/term_$$corner.log 2>&1 \
	      || { tail -n 5 $(ECO_LAYOUT)/term_$$corner.log; exit 1; }; \
	    grep -h "^TERM" $(ECO_LAYOUT)/term_$$corner.log; \
	  done; \
	done

eco-own-checks: eco-handoff
	@status=0; \
	for check in scan-shift xprop handoff-readback; do \
	  $(ECO_LAYOUT_MAKE) $$check || status=1; \
	done; \
	for check in eco-eq eco-power eco-check-floorplan eco-layers eco-lef eco-term-timing \
	             eco-stuck-faults eco-header-faults; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Everything that the ECO's sign-off reads, from the patches and the start
eco-views:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory eco-copy eco-synth eco-handoff eco-spares || exit 1; \
	echo "ECO TIME $$(( $$(date +%s) - start )) s from the patches to the hand-off views"; \
	grep -h "stage time" $(ECO_LAYOUT)/7_eco.rpt

eco-signoff: eco-views
	@mkdir -p build/signoff; \
	signoff run $(ECO_CONFIG) > build/signoff/$(ECO_NAME).log 2>&1 & eco_pid=$$!; \
	signoff run $(ECO_FAST_CONFIG) > build/signoff/$(ECO_FAST_NAME).log 2>&1 & fast_pid=$$!; \
	status=0; \
	wait $$eco_pid || status=1; \
	wait $$fast_pid || status=1; \
	cat build/signoff/$(ECO_NAME).log build/signoff/$(ECO_FAST_NAME).log; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# The ECO's final netlist against the synthesized patch, by the equivalence
# checker
eco-eq: eco-layout
	$(MAKE) --no-print-directory $(ECO_EQ_DIR)/pass

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------

.PHONY: eco-header-faults eco-stuck-faults

# Faults in the header format check of the patched RTL, each of which the
# header case must catch
eco-header-faults: $(ECO_SRC)/patched
	python3 tests/header_faults.py

# Stuck-at 0 and 1 on each input pin that the ECO wired, each of which the
# header case must catch on the ECO's final netlist. The pins tied by the
# mapping are left out, since each is redundant at its tie level.
ECO_STUCK_PINS ?= $(ECO_LAYOUT)/eco_input_pins.txt

$(ECO_LAYOUT)/eco_input_pins.txt: $(ECO_LAYOUT)/7_eco.odb
	awk '$$2 != "Y" && $$2 != "X" {print $$1, $$2}' $(ECO_LAYOUT)/eco_connections.txt > $@

eco-stuck-faults: eco-layout $(ECO_SRC)/patched $(ECO_STUCK_PINS)
	python3 tests/eco_stuck_faults.py $(ECO_LAYOUT)/6_final.v $(ECO_STUCK_PINS)

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

.PHONY: eco-picture

# The ECO's new wiring over the block, for the README
eco-picture: doc/layout_eco.png

doc/layout_eco.png: eco/eco_picture.py $(ECO_LAYOUT)/6_final.def $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) eco/eco_picture.py $(FINAL_DEF) $(ECO_LAYOUT)/6_final.def \
	  $(ECO_LAYOUT)/eco_connections.txt $@
