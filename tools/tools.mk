# ============================================================================
# tools.mk
# Tool commands, options and tool-specific rules
# ============================================================================

# ----------------------------------------------------------------------------
# Commands and threads
# ----------------------------------------------------------------------------
SYNTH          ?= gatesyn
PNR            ?= laypnr
SIM            ?= poppy
EQ             ?= eqcheck

SYNTH_THREADS  ?= 4
PNR_THREADS    ?= 8
SIM_THREADS    ?= 4
EQ_THREADS     ?= 4

SYNTH_FLAGS    ?=
PNR_FLAGS      ?= -no_init -no_splash -exit -threads $(PNR_THREADS)
SIM_FLAGS      ?= --threads $(SIM_THREADS)
EQ_BUDGET_S    ?= 1800

# ----------------------------------------------------------------------------
# Kit views read by the tools
# ----------------------------------------------------------------------------
KIT_REF        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_ENV = SYNTH_DIR=$(SYNTH_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_THREADS=$(SYNTH_THREADS) \
            DMS_TOP=$(TOP) DMS_RTL_FILES="$(RTL_FILES)" DMS_SDC=$(SDC_BUILD) \
            NUM_DIRECTIONS=$(NUM_DIRECTIONS) SIGNOFF_TCL_DIR=$(SIGNOFF_TCL_DIR)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_BUILD) tools/synth.tcl $(SLOW_LIBS),\
	  $(TOP) $(NUM_DIRECTIONS) $(SYNTH_FLAGS) $(shell $(SYNTH) --version))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_ENV) $(SYNTH) $(SYNTH_FLAGS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-046" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/counts.rpt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# eqcheck refuses paths through a link and inputs in its own folder, so each
# job runs in the real folder with copies of its inputs one level below.
#
# Registers that reset to one are stored inverted (the kit has no flip-flop
# with a set pin), and eqcheck then cannot pair them behind the reset mux of
# test mode. Each netlist is therefore proved twice: in functional mode with
# the pulse guard on, and with test_mode free and the guard off.
space := $(subst ,, )
comma := ,
EQ_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))

# $(call eq_job,FOLDER,REFERENCE,NETLIST,HINTS,CONSTANTS,CONTROL_RULE,RESET)
define eq_job
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(2).boxes $(3) $(1)/in/
	$(if $(4),cp -r $(4) $(1)/in/hints)
	sed -e "s|@REFERENCE@|in/$(notdir $(2))|g" \
	    -e "s|@NETLIST@|in/$(notdir $(3))|g" \
	    -e "s|@TOP@|$(TOP)|g" \
	    -e "s|@LIBS@|$(EQ_LIBS)|g" \
	    -e "s|@HINTS@|$(if $(4),hints: ['in/hints'])|g" \
	    -e "s|@CONSTANTS@|$(if $(5),constants: {$(5)})|g" \
	    -e "s|@CONTROL_RULE@|$(6)|g" \
	    -e "s|@RESET@|$(if $(7),reset: {$(7)}\nreset_cycles: 3)|g" \
	    -e "s|@THREADS@|$(EQ_THREADS)|g" \
	    -e "s|@BUDGET@|$(EQ_BUDGET_S)|g" \
	    tools/eqcheck.yaml.in > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQ) --config job.yaml > run.log 2>&1 \
	  || { grep -h "Verdict" run.log || tail -5 run.log; exit 1; }
	grep -h "Verdict" $(1)/run.log
endef

# Synthesized netlist against the RTL
$(EQ_DIR)/synth/pass: $(SYNTH_NETLIST) tools/eqcheck.yaml.in
	$(call eq_job,$(EQ_DIR)/synth/func,$(SYNTH_DIR)/$(TOP)_ref.v,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,test_mode: 0,on)
	$(call eq_job,$(EQ_DIR)/synth/test,$(SYNTH_DIR)/$(TOP)_ref.v,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,,off)
	touch $@

# Placed netlist against the RTL, with scan held off and the scan outputs
# taken off both designs. From an arbitrary power-up state eqcheck finds no
# relation between the registers of the placed netlist, so both jobs start
# from three clocks of reset, as the block is used.
$(EQ_DIR)/placed/$(TOP)_ref.v: $(SYNTH_DIR)/inputs.sha256
	mkdir -p $(@D)
	$(SYNTH) ref --top $(TOP) $(if $(NUM_DIRECTIONS),-G NUM_DIRECTIONS=$(NUM_DIRECTIONS)) \
	  $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $@.found -o $@ $(RTL_FILES) > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(EQ_DIR)/placed/$(TOP)_placed.v: $(PLACED_DB) tools/placed_netlist.tcl
	mkdir -p $(@D)
	PLACED_DB=$(PLACED_DB) PLACED_NETLIST=$@ \
	  $(PNR) $(PNR_FLAGS) tools/placed_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(EQ_DIR)/placed/pass: $(EQ_DIR)/placed/$(TOP)_ref.v $(EQ_DIR)/placed/$(TOP)_placed.v tools/eqcheck.yaml.in
	$(call eq_job,$(EQ_DIR)/placed/func,$(EQ_DIR)/placed/$(TOP)_ref.v,$(EQ_DIR)/placed/$(TOP)_placed.v,,scan_en: 0$(comma) test_mode: 0,on,rst_n: 0)
	$(call eq_job,$(EQ_DIR)/placed/test,$(EQ_DIR)/placed/$(TOP)_ref.v,$(EQ_DIR)/placed/$(TOP)_placed.v,,scan_en: 0,off,rst_n: 0)
	touch $@

# ----------------------------------------------------------------------------
# Release RTL against the RTL of an earlier release
# ----------------------------------------------------------------------------
# eqcheck takes a netlist, not a reference, as its second design. The
# synthesized netlist of this release is therefore proved against the
# earlier release's RTL, in functional mode and with test_mode free, beside
# its own proof against this release's RTL above. The two proofs together
# make the two RTL designs equal.
EQ_RELEASE_DIR := $(EQ_DIR)/release_$(RELEASE_BEFORE_TAG)

$(EQ_RELEASE_DIR)/$(TOP)_release.v: $(RELEASE_BEFORE_SRC)/patched
	mkdir -p $(@D)
	cd $(RELEASE_BEFORE_SRC) && $(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  --findings $(CURDIR)/$@.found -o $(CURDIR)/$@ $(RTL_FILES) > $(CURDIR)/$@.log 2>&1 \
	  || { tail -5 $(CURDIR)/$@.log; exit 1; }

$(EQ_RELEASE_DIR)/pass: $(EQ_RELEASE_DIR)/$(TOP)_release.v $(SYNTH_NETLIST) tools/eqcheck.yaml.in
	$(call eq_job,$(EQ_RELEASE_DIR)/func,$(EQ_RELEASE_DIR)/$(TOP)_release.v,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,test_mode: 0,on)
	$(call eq_job,$(EQ_RELEASE_DIR)/test,$(EQ_RELEASE_DIR)/$(TOP)_release.v,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,,off)
	touch $@
