# ===========================================================================
# layout.mk
# Make targets from floorplan to hand-off views
# ===========================================================================

# PNR, PNR_FLAGS and PNR_THREADS come from the tool include, the netlist and
# the constraints from the top Makefile.
LAYOUT_DIR       ?= build/dms/layout
LAYOUT_NETLIST   ?= $(SYNTH_NETLIST)
LAYOUT_SDC       ?= $(SDC_BUILD)
LAYOUT_SHIFT_SDC ?= $(SDC_SHIFT)
OPENROAD         ?= openroad

export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC LAYOUT_SHIFT_SDC PNR_THREADS

LAYOUT_COMMON  := flow/config.tcl flow/stage.tcl

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# Each stage logs beside its database. A failed stage prints its log's end
# and leaves no database behind.
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	@rm -f $@
	$(PNR) $(PNR_FLAGS) $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/$(2).log; rm -f $@; exit 1; }
endef

$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST)
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)

$(LAYOUT_DIR)/1_scan.odb: flow/scan_insert.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,flow/scan_insert.tcl,1_scan)

$(LAYOUT_DIR)/2_pdn.odb: flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_scan.odb
	$(call layout_stage,flow/pdn.tcl,2_pdn)

$(LAYOUT_DIR)/3_gpl.odb: flow/global_place.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_SDC)
	$(call layout_stage,flow/global_place.tcl,3_gpl)

$(LAYOUT_DIR)/3_scan.odb: flow/scan_stitch.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/3_gpl.odb
	$(call layout_stage,flow/scan_stitch.tcl,3_scan)

$(LAYOUT_DIR)/3_spare.odb: flow/spare_cells.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/3_scan.odb
	$(call layout_stage,flow/spare_cells.tcl,3_spare)

$(LAYOUT_DIR)/4_dpl.odb: flow/detail_place.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/3_spare.odb $(LAYOUT_SDC)
	$(call layout_stage,flow/detail_place.tcl,4_dpl)

$(LAYOUT_DIR)/4_dpl.def: $(LAYOUT_DIR)/4_dpl.odb ;

$(LAYOUT_DIR)/report_place.txt: flow/report_place.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/4_dpl.odb
	$(call layout_stage,flow/report_place.tcl,report_place)

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

$(LAYOUT_DIR)/density.png: flow/picture.tcl $(LAYOUT_DIR)/4_dpl.odb
	LAYOUT_STAGE=4_dpl LAYOUT_PICTURE=$@ LAYOUT_HEAT_MAP=1 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit flow/picture.tcl > $(LAYOUT_DIR)/density_picture.log 2>&1

# The placed picture shows each lane pair's region in a colour of its own.
doc/layout_placed.png: flow/lane_picture.py $(LAYOUT_DIR)/4_dpl.odb
	LAYOUT_DEF=$(LAYOUT_DIR)/4_dpl.def LAYOUT_PICTURE=$@ LAYOUT_LEFS="$(GDS_LEFS)" \
	    $(KLAYOUT_PYTHON) flow/lane_picture.py > $(LAYOUT_DIR)/placed_picture.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/placed_picture.log; rm -f $@; exit 1; }

doc/layout_routed.png: flow/picture.tcl $(LAYOUT_DIR)/6_final.def
	LAYOUT_STAGE=6_final LAYOUT_PICTURE=$@ LAYOUT_NETS=1 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit flow/picture.tcl > $(LAYOUT_DIR)/routed_picture.log 2>&1

.PHONY: layout-floorplan layout-pdn layout-place layout-report layout-pictures

layout-floorplan: $(LAYOUT_DIR)/1_scan.odb
layout-pdn:       $(LAYOUT_DIR)/2_pdn.odb
layout-place:     $(LAYOUT_DIR)/4_dpl.odb
layout-report:    $(LAYOUT_DIR)/report_place.txt $(LAYOUT_DIR)/density.png
layout-pictures:  doc/layout_placed.png doc/layout_routed.png $(LAYOUT_DIR)/density.png

# ---------------------------------------------------------------------------
# Clock tree, routing and ECO
# ---------------------------------------------------------------------------

HANDOFF_DIR    ?= build/dms/handoff
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

export HANDOFF_DIR

ROUTE_COMMON   := $(LAYOUT_COMMON) flow/corners.tcl flow/sram_clock.tcl $(wildcard tools/hooks/*.tcl)

$(LAYOUT_DIR)/5_cts.odb: flow/cts.tcl $(ROUTE_COMMON) $(LAYOUT_DIR)/4_dpl.odb $(LAYOUT_SDC)
	$(call layout_stage,flow/cts.tcl,5_cts)

$(LAYOUT_DIR)/6_grt.odb: flow/global_route.tcl $(ROUTE_COMMON) $(LAYOUT_DIR)/5_cts.odb
	$(call layout_stage,flow/global_route.tcl,6_grt)

# Routing use in front of the SRAM pin edges, read from the global routes
$(LAYOUT_DIR)/6_grt_channel.rpt: flow/report_channel.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/6_grt.odb
	$(call layout_stage,flow/report_channel.tcl,6_grt_channel)

$(LAYOUT_DIR)/6_route.odb: flow/detail_route.tcl $(ROUTE_COMMON) $(LAYOUT_DIR)/6_grt.odb
	$(call layout_stage,flow/detail_route.tcl,6_route)

# Parasitics are extracted in a session of their own, because extraction
# drops the router's patches from the database in memory.
$(LAYOUT_DIR)/6_route_slow.spef: export LAYOUT_STAGE := 6_route
$(LAYOUT_DIR)/6_route_slow.spef: flow/extract.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/6_route.odb
	$(call layout_stage,flow/extract.tcl,6_route_extract)

# The routed DEF read back in OpenROAD, whose antenna check and extraction
# sign-off shares. The repair stage mends what it finds, and the final
# layout must read back with no finding.
define read_back
	@rm -f $@
	LAYOUT_STAGE=$(1) $(OPENROAD) -no_init -no_splash -exit -threads $(PNR_THREADS) flow/read_back.tcl \
	    > $(LAYOUT_DIR)/$(1)_read_back.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/$(1)_read_back.log; exit 1; }
	python3 flow/read_back_findings.py $(2) $(LAYOUT_DIR)/$(1)_read_back_antenna.rpt \
	    $(LAYOUT_DIR)/$(1)_read_back.spef $@.new
	mv $@.new $@
endef

$(LAYOUT_DIR)/6_route_read_back.txt: flow/read_back.tcl flow/read_back_findings.py $(LAYOUT_COMMON) \
                                     $(LAYOUT_DIR)/6_route.odb
	$(call read_back,6_route,)

$(LAYOUT_DIR)/7_eco.odb: flow/eco.tcl $(ROUTE_COMMON) $(LAYOUT_DIR)/6_route.odb $(LAYOUT_DIR)/6_route_slow.spef \
                         $(LAYOUT_DIR)/6_route_read_back.txt
	$(call layout_stage,flow/eco.tcl,7_eco)

# ---------------------------------------------------------------------------
# Final layout and hand-off views
# ---------------------------------------------------------------------------

KIT_PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTER    := RM_IHPSG13_2P_1024x32_c2_bm_bist
GDS_LAYER_MAP  := $(KIT_PLATFORM)/sg13g2.map
GDS_LEFS       := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(KIT_SRAM)/lef/$(SRAM_MASTER).lef
GDS_CELLS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                  $(KIT_SRAM)/gds/$(SRAM_MASTER).gds

$(LAYOUT_DIR)/6_final.odb: flow/finish.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/7_eco.odb
	$(call layout_stage,flow/finish.tcl,6_final)

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/spare_cells.txt: $(LAYOUT_DIR)/6_final.odb ;

$(LAYOUT_DIR)/6_final_slow.spef: export LAYOUT_STAGE := 6_final
$(LAYOUT_DIR)/6_final_slow.spef: flow/extract.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/6_final.odb
	$(call layout_stage,flow/extract.tcl,6_final_extract)

$(addprefix $(LAYOUT_DIR)/,6_route_fast.spef 6_final_fast.spef): $(LAYOUT_DIR)/%_fast.spef: $(LAYOUT_DIR)/%_slow.spef ;
$(addprefix $(LAYOUT_DIR)/,6_route_nominal.spef 6_final_nominal.spef): $(LAYOUT_DIR)/%_nominal.spef: $(LAYOUT_DIR)/%_slow.spef ;

$(LAYOUT_DIR)/6_final_read_back.txt: flow/read_back.tcl flow/read_back_findings.py $(LAYOUT_COMMON) \
                                     $(LAYOUT_DIR)/6_final.odb
	$(call read_back,6_final,--none)

$(LAYOUT_DIR)/6_final.gds: flow/gds_merge.py $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final_read_back.txt
	GDS_DEF=$(LAYOUT_DIR)/6_final.def GDS_OUTPUT=$@ GDS_LAYER_MAP=$(GDS_LAYER_MAP) \
	    GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	    $(KLAYOUT_PYTHON) flow/gds_merge.py > $(LAYOUT_DIR)/6_final_gds.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/6_final_gds.log; rm -f $@; exit 1; }

# Each Liberty view is written in a session that loads one corner and one
# mode alone. The slow session of each mode also writes that mode's
# hand-off constraints. The functional views of release 1.2's names serve
# the 103.95 MHz grade, those with 125mhz in their names the 124.75 MHz
# grade.
HANDOFF_FUNC_SDC      ?= $(SDC_FUNC)
HANDOFF_FAST_FUNC_SDC ?= $(SDC_FAST_FUNC)
MODEL_INPUTS          := flow/timing_model.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/6_final.odb
FUNC_MODELS           := $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)_fast.lib
FAST_FUNC_MODELS      := $(HANDOFF_DIR)/$(TOP)_125mhz_slow.lib $(HANDOFF_DIR)/$(TOP)_125mhz_fast.lib
SHIFT_MODELS          := $(HANDOFF_DIR)/$(TOP)_shift_slow.lib $(HANDOFF_DIR)/$(TOP)_shift_fast.lib

$(FUNC_MODELS): export LAYOUT_MODE = func
$(FUNC_MODELS): export LAYOUT_MODEL_SDC = $(HANDOFF_FUNC_SDC)
$(FUNC_MODELS): export LAYOUT_CORNER = $*
$(FUNC_MODELS): $(HANDOFF_DIR)/$(TOP)_%.lib: $(MODEL_INPUTS) $(HANDOFF_FUNC_SDC) $(LAYOUT_DIR)/6_final_%.spef
	$(call layout_stage,flow/timing_model.tcl,6_final_model_$*)

$(FAST_FUNC_MODELS): export LAYOUT_MODE = func_125mhz
$(FAST_FUNC_MODELS): export LAYOUT_MODEL_SDC = $(HANDOFF_FAST_FUNC_SDC)
$(FAST_FUNC_MODELS): export LAYOUT_CORNER = $*
$(FAST_FUNC_MODELS): $(HANDOFF_DIR)/$(TOP)_125mhz_%.lib: $(MODEL_INPUTS) $(HANDOFF_FAST_FUNC_SDC) $(LAYOUT_DIR)/6_final_%.spef
	$(call layout_stage,flow/timing_model.tcl,6_final_model_125mhz_$*)

$(SHIFT_MODELS): export LAYOUT_MODE = shift
$(SHIFT_MODELS): export LAYOUT_MODEL_SDC = $(LAYOUT_SHIFT_SDC)
$(SHIFT_MODELS): export LAYOUT_CORNER = $*
$(SHIFT_MODELS): $(HANDOFF_DIR)/$(TOP)_shift_%.lib: $(MODEL_INPUTS) $(LAYOUT_SHIFT_SDC) $(LAYOUT_DIR)/6_final_%.spef
	$(call layout_stage,flow/timing_model.tcl,6_final_model_shift_$*)

# The hand-off constraints of each mode come from a session that loads both
# corners, so that the port budgets' reference register sits at the mean
# clock arrival of each.
SDC_INPUTS := flow/handoff_sdc.tcl $(LAYOUT_COMMON) flow/corners.tcl $(LAYOUT_DIR)/6_final.odb \
              $(LAYOUT_DIR)/6_final_slow.spef

$(HANDOFF_DIR)/$(TOP).sdc: export LAYOUT_MODE = func
$(HANDOFF_DIR)/$(TOP).sdc: export LAYOUT_MODEL_SDC = $(HANDOFF_FUNC_SDC)
$(HANDOFF_DIR)/$(TOP).sdc: $(SDC_INPUTS) $(HANDOFF_FUNC_SDC)
	$(call layout_stage,flow/handoff_sdc.tcl,6_final_sdc)

$(HANDOFF_DIR)/$(TOP)_125mhz.sdc: export LAYOUT_MODE = func_125mhz
$(HANDOFF_DIR)/$(TOP)_125mhz.sdc: export LAYOUT_MODEL_SDC = $(HANDOFF_FAST_FUNC_SDC)
$(HANDOFF_DIR)/$(TOP)_125mhz.sdc: $(SDC_INPUTS) $(HANDOFF_FAST_FUNC_SDC)
	$(call layout_stage,flow/handoff_sdc.tcl,6_final_sdc_125mhz)

$(HANDOFF_DIR)/$(TOP)_shift.sdc: export LAYOUT_MODE = shift
$(HANDOFF_DIR)/$(TOP)_shift.sdc: export LAYOUT_MODEL_SDC = $(LAYOUT_SHIFT_SDC)
$(HANDOFF_DIR)/$(TOP)_shift.sdc: $(SDC_INPUTS) $(LAYOUT_SHIFT_SDC)
	$(call layout_stage,flow/handoff_sdc.tcl,6_final_sdc_shift)

$(HANDOFF_DIR)/$(TOP).gds: $(LAYOUT_DIR)/6_final.gds
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(LAYOUT_DIR)/6_final.v
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_%.spef: $(LAYOUT_DIR)/6_final_%.spef
	cp $< $@

$(HANDOFF_DIR)/scan_chains.txt: $(LAYOUT_DIR)/6_final.def
	cp $(LAYOUT_DIR)/scan_chains.txt $@

HANDOFF_VIEWS  := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v .sdc _125mhz.sdc _shift.sdc \
                    _slow.lib _fast.lib _125mhz_slow.lib _125mhz_fast.lib _shift_slow.lib _shift_fast.lib \
                    _slow.spef _fast.spef) $(HANDOFF_DIR)/scan_chains.txt $(HANDOFF_DIR)/spare_cells.txt

.PHONY: route finish handoff layout-channel

layout-channel: $(LAYOUT_DIR)/6_grt_channel.rpt
route:   $(LAYOUT_DIR)/7_eco.odb
finish:  $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.gds $(LAYOUT_DIR)/6_final.v
handoff: $(HANDOFF_VIEWS)
