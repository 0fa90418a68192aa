# ============================================================================
# Makefile
# Build, check and sign-off targets of level dms
# ============================================================================

SHELL         := bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
DESIGN          := dms
TOP             := dms_top
DESIGN_JSON     := design.json
RTL_FILES       := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
NUM_DIRECTIONS  ?=

# One layout serves both grades. Synthesis and layout take the fast grade's
# functional constraints, which differ from the others in the period alone.
SDC_FUNC        := constraints/dms_func.sdc
SDC_FAST_FUNC   := constraints/dms_fast_func.sdc
SDC_SHIFT       := constraints/dms_shift.sdc
SDC_BUILD       := $(SDC_FAST_FUNC)
SIGNOFF_CONFIG  := signoff/dms.toml
DESIGN_FAST     := dms_fast
SIGNOFF_FAST    := signoff/dms_fast.toml
SIGNOFF_TCL_DIR ?= /opt/signoff

# Release 2.2 is the release 2.1 tree of its commit with the patches of its
# ECO applied. The patched copy serves the proof that the RTL of release 2.3
# equals it (eq-release, which holds at commit beceea3 and is left out of CI
# since the output and status registers took the self-test hold as a
# synchronous clear). The ECO kept the release 2.1 layout's abstract byte for
# byte, so the abstract of release 2.2 is built from the unpatched tree.
RELEASE_BEFORE_COMMIT := bfd93e8
RELEASE_BEFORE_TAG    := 2_2
RELEASE_BEFORE_SRC    := build/release_$(RELEASE_BEFORE_TAG)/src
RELEASE_BEFORE_LAYOUT := build/release_$(RELEASE_BEFORE_TAG)/layout
RELEASE_BEFORE_LEF    := $(RELEASE_BEFORE_LAYOUT)/build/dms/handoff/$(TOP).lef

# ----------------------------------------------------------------------------
# Build folders and stage results
# ----------------------------------------------------------------------------
BUILD           := build/$(DESIGN)
SYNTH_DIR       ?= $(BUILD)/synth
SYNTH_NETLIST   := $(SYNTH_DIR)/$(DESIGN)_synth.v
LAYOUT_DIR      := $(BUILD)/layout
EQ_DIR          ?= $(BUILD)/eq
PLACED_DB       := $(LAYOUT_DIR)/4_dpl.odb
PLACED_DEF      := $(LAYOUT_DIR)/4_dpl.def
FINAL_DEF       := $(LAYOUT_DIR)/6_final.def
FINAL_GDS       := $(LAYOUT_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# $(call content_stamp,FILES,TEXT) writes a hash of the files and the text to
# the target and replaces it only when the hash changes. A stage that depends
# on a stamp is rebuilt when the content of its inputs changes, and a new
# date alone rebuilds nothing.
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FORCE:
.PHONY: FORCE

include tools/tools.mk
-include flow/layout.mk
-include flow/power.mk

# ----------------------------------------------------------------------------
# Main targets
# ----------------------------------------------------------------------------
.PHONY: all synth eq eq-placed place early check-floorplan signoff

all: synth eq place eq-placed early check-floorplan handoff signoff

synth: $(SYNTH_NETLIST)

eq: $(EQ_DIR)/synth/pass

eq-placed: $(EQ_DIR)/placed/pass

place: $(PLACED_DEF)

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)
	signoff run $(SIGNOFF_FAST) --early $(PLACED_DEF)

FLOORPLAN_CHECK := $(firstword $(wildcard scripts/check_floorplan.tcl scripts/check_floorplan.py))

check-floorplan: $(PLACED_DEF)
	@test -n "$(FLOORPLAN_CHECK)" || { echo "no floorplan check in scripts/"; exit 1; }
	$(if $(filter %.py,$(FLOORPLAN_CHECK)),python3,$(PNR) $(PNR_FLAGS)) $(FLOORPLAN_CHECK)

# One layout from the RTL, then the sign-off command at both grades side by
# side, and the project's own checks of the targets that it does not
# measure. Everything runs to the end, and any failure fails.
signoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) handoff || exit 1; \
	echo "FLOW TIME $(DESIGN) $$(( $$(date +%s) - start )) s from the RTL to the hand-off views"; \
	mkdir -p build/signoff; \
	signoff run $(SIGNOFF_CONFIG) > build/signoff/$(DESIGN).log 2>&1 & dms_pid=$$!; \
	signoff run $(SIGNOFF_FAST) > build/signoff/$(DESIGN_FAST).log 2>&1 & fast_pid=$$!; \
	status=0; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	wait $$dms_pid || status=1; \
	wait $$fast_pid || status=1; \
	cat build/signoff/$(DESIGN).log build/signoff/$(DESIGN_FAST).log; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
FINAL_NETLIST := $(LAYOUT_DIR)/6_final.v
SCAN_CHAINS   := $(LAYOUT_DIR)/scan_chains.txt

.PHONY: own-checks scan-shift xprop xprop-rtl handoff-readback hold-clear hold-count hold-count-stages lef-compare spare-list

own-checks: scan-shift xprop check-floorplan power power-fast handoff-readback hold-clear hold-count lef-compare spare-list

scan-shift: $(FINAL_NETLIST)
	tools/run_scan_shift.sh $(FINAL_NETLIST) $(SCAN_CHAINS)

xprop: $(FINAL_NETLIST)
	tools/run_xprop.sh $(FINAL_NETLIST)

xprop-rtl:
	tools/run_xprop.sh

# Hold buffers of the final layout by the class of the pins that they
# delay, against the release target, and of the earlier stages for the
# record
HOLD_BUFFER_MAX := 200
HOLD_LEFS        = $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(KIT_SRAM)/lef/$(SRAM_MASTER).lef

hold-count: $(FINAL_DEF)
	python3 scripts/count_hold_buffers.py $(FINAL_DEF) --lef $(HOLD_LEFS) --max $(HOLD_BUFFER_MAX) \
	  --report $(LAYOUT_DIR)/hold_buffers.txt

hold-count-stages: $(FINAL_DEF)
	@for stage in 5_cts 6_grt 7_eco; do \
	  echo "=== $$stage"; \
	  python3 scripts/count_hold_buffers.py $(LAYOUT_DIR)/$$stage.def --lef $(HOLD_LEFS) \
	    --report $(LAYOUT_DIR)/hold_buffers_$$stage.txt || exit 1; \
	done

# Each mode, grade and corner in a session of its own, as a parent would
# read the views. Mode func_125mhz is the functional mode of the 124.75 MHz
# grade. Every session runs, and any failure fails the target.
STA            ?= sta
READBACK_MODES := func func_125mhz shift

handoff-readback: $(HANDOFF_VIEWS) $(FINAL_DEF)
	@status=0; \
	for mode in $(READBACK_MODES); do \
	  for corner in slow fast; do \
	    log=$(HANDOFF_DIR)/readback_$${mode}_$$corner.log; \
	    echo "=== hand-off views, $$mode mode, $$corner corner"; \
	    MODE=$$mode CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) LAYOUT_DIR=$(LAYOUT_DIR) \
	      $(STA) -no_init -no_splash -exit scripts/read_handoff.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL) |READBACK' $$log || { tail -n 20 $$log; status=1; }; \
	  done; \
	done; \
	exit $$status

# No path from the self-test hold reaches an output port through a clear
# arc, at either grade and corner, and the paths that carry the hold to the
# ports meet their checks. Every session runs, and any failure fails.
HOLD_CLEAR_MODES := func func_125mhz

hold-clear: $(FINAL_NETLIST) $(LAYOUT_DIR)/6_final_slow.spef $(LAYOUT_DIR)/6_final_fast.spef
	@status=0; \
	for mode in $(HOLD_CLEAR_MODES); do \
	  for corner in slow fast; do \
	    log=$(LAYOUT_DIR)/hold_clear_$${mode}_$$corner.log; \
	    echo "=== self-test hold to the ports, $$mode mode, $$corner corner"; \
	    MODE=$$mode CORNER=$$corner LAYOUT_DIR=$(LAYOUT_DIR) \
	      $(STA) -no_init -no_splash -exit scripts/check_hold_clear.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL) |HOLD CLEAR' $$log || { tail -n 20 $$log; status=1; }; \
	  done; \
	done; \
	exit $$status

# The new layout keeps the boundary of the earlier release, so its abstract
# may differ from that one in the pins' antenna figures alone.
LEF_BEFORE ?= $(RELEASE_BEFORE_LEF)

lef-compare: $(LEF_BEFORE) $(HANDOFF_DIR)/$(TOP).lef
	python3 scripts/compare_lef.py --antenna-apart $(LEF_BEFORE) $(HANDOFF_DIR)/$(TOP).lef

spare-list: $(FINAL_DEF) $(HANDOFF_DIR)/spare_cells.txt
	python3 scripts/spare_list.py $(FINAL_DEF) $(HANDOFF_DIR)/spare_cells.txt

# ----------------------------------------------------------------------------
# Model, cases and bench
# ----------------------------------------------------------------------------
.PHONY: model-test cases bench reset-bench gate-faults header-faults mutant-proof sram-model

model-test:
	python3 -m pytest -q model

# The cases follow the number of scored directions that dms_top holds
CASE_DIRECTIONS := $(shell sed -n 's/^ *parameter int NUM_DIRECTIONS = \([0-9]\).*/\1/p' rtl/dms_top.sv)

cases:
	python3 tests/gen_cases.py --directions $(CASE_DIRECTIONS)

BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/bench

# The reset bench in the simulator. Sign-off runs it in its coverage and
# mutant checks. The late runs present every input 4.8 ns after the rising
# edge at 8.016 ns, the input delay of the specification (section 12.1), and
# 6.3 ns after it at 9.62 ns, inside the slow input window at the clk pin
# (integration notes, section 5).
RESET_BENCH       := tests/dms_reset_tb.sv
RESET_BENCH_TESTS := reset_blanking reset_row reset_packet reset_selftest selftest_row

reset-bench:
	@status=0; \
	tools/run_bench.sh -s $(SIM) -b $(RESET_BENCH) $(RESET_BENCH_TESTS) || status=1; \
	tools/run_bench.sh -s $(SIM) -b $(RESET_BENCH) -p +period_ns=8.016 -p +input_delay_ns=4.8 late_inputs || status=1; \
	tools/run_bench.sh -s $(SIM) -b $(RESET_BENCH) -p +period_ns=9.62 -p +input_delay_ns=6.3 late_inputs || status=1; \
	exit $$status

# The project's SRAM model against the kit's, pin for pin in two and four
# states
sram-model:
	tools/run_sram_model.sh

# Power-only faults in the clock-gate enables, which the bench's assertions
# must catch
gate-faults:
	python3 tests/gate_faults.py

# Faults in the header format term of the configuration unit, each of which
# the header case must catch
header-faults:
	python3 tests/header_faults.py

# Equivalence proof of the right-border mirror-select mutant, which no bench
# run can reach, and of two mutants that change outputs, which the same
# proof must find (verification plan, section 4)
MUTANT_PROOF_DIR := $(BUILD)/mutant_proof
MUTANT_PROOFS    := mirror-select format-error mirror-select-centre

mutant-proof:
	@status=0; \
	for mutant in $(MUTANT_PROOFS); do \
	  python3 tests/formal/mutant_proof.py --mutant $$mutant --out $(MUTANT_PROOF_DIR)/$$mutant || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Earlier release
# ----------------------------------------------------------------------------
.PHONY: release-copy release-lef eq-release

$(RELEASE_BEFORE_SRC)/patched:
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(RELEASE_BEFORE_COMMIT) | tar -x -C $(@D)
	for patch in $(@D)/eco/0*.patch; do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(@D) < $$patch || exit 1; \
	done
	touch $@

release-copy: $(RELEASE_BEFORE_SRC)/patched

# The unpatched tree builds its layout with its own Makefile. The layout
# folders that this Makefile exports are taken out of the environment, so
# that the tree uses its own. The patched copy would build a new layout of
# the release 2.3 logic instead.
$(RELEASE_BEFORE_LAYOUT)/unpacked:
	rm -rf $(@D)
	mkdir -p $(@D)/build
	git archive $(RELEASE_BEFORE_COMMIT) | tar -x -C $(@D)
	touch $@

$(RELEASE_BEFORE_LEF): $(RELEASE_BEFORE_LAYOUT)/unpacked
	env -u LAYOUT_DIR -u LAYOUT_NETLIST -u LAYOUT_SDC -u LAYOUT_SHIFT_SDC -u HANDOFF_DIR \
	  $(MAKE) --no-print-directory -C $(RELEASE_BEFORE_LAYOUT) build/dms/handoff/$(TOP).lef

release-lef: $(RELEASE_BEFORE_LEF)

eq-release: $(EQ_DIR)/release_$(RELEASE_BEFORE_TAG)/pass

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Every step runs, also after a failure, and the last line counts them.
CI_STEPS ?= model-test sram-model bench reset-bench gate-faults header-faults mutant-proof synth eq place eq-placed \
            early check-floorplan

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------
PIN_TABLES := doc/pins.rst doc/supply_pins.rst

.PHONY: pin-table

pin-table: $(PIN_TABLES)

$(PIN_TABLES) &: scripts/pin_table.py $(FINAL_DEF)
	python3 scripts/pin_table.py $(FINAL_DEF) $(PIN_TABLES)

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------
.PHONY: clean
clean:
	rm -rf $(BUILD) build/signoff
