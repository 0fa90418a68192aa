# ===========================================================================
# layout.mk
# Make targets from floorplan to placement report
# ===========================================================================

# PNR, PNR_FLAGS and PNR_THREADS come from the tool include, the netlist and
# the constraints from the top Makefile.
LAYOUT_DIR     ?= build/dms/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC     ?= $(SDC_FUNC)
OPENROAD       ?= openroad

export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC PNR_THREADS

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

$(LAYOUT_DIR)/4_dpl.odb: flow/detail_place.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/3_scan.odb $(LAYOUT_SDC)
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

doc/layout_placed.png: flow/picture.tcl $(LAYOUT_DIR)/4_dpl.odb
	LAYOUT_STAGE=4_dpl LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit flow/picture.tcl > $(LAYOUT_DIR)/placed_picture.log 2>&1

.PHONY: layout-floorplan layout-pdn layout-place layout-report layout-pictures

layout-floorplan: $(LAYOUT_DIR)/1_scan.odb
layout-pdn:       $(LAYOUT_DIR)/2_pdn.odb
layout-place:     $(LAYOUT_DIR)/4_dpl.odb
layout-report:    $(LAYOUT_DIR)/report_place.txt $(LAYOUT_DIR)/density.png
layout-pictures:  doc/layout_placed.png $(LAYOUT_DIR)/density.png
