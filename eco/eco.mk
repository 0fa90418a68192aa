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

.PHONY: eco-copy eco-synth eco-bench eco-model-test eco-cases-check eco-header-faults eco-stuck-faults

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

eco-bench: $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) --only $(ECO_BENCH_CHECKS) --out build/signoff/eco_bench

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------

# Faults in the header format check of the patched RTL, each of which the
# header case must catch
eco-header-faults: $(ECO_SRC)/patched
	python3 tests/header_faults.py

# Stuck-at 0 and 1 on each input pin of the new logic in the ECO netlist,
# listed as 'INSTANCE PIN' lines, each of which the header case must catch
ECO_STUCK_PINS ?= $(ECO_LAYOUT)/eco_input_pins.txt

eco-stuck-faults: $(ECO_SRC)/patched
	python3 tests/eco_stuck_faults.py $(ECO_LAYOUT)/6_final.v $(ECO_STUCK_PINS)
