# ==============================================================================
# Makefile  Otemanu-DET implementation and sign-off
# ==============================================================================

include tools/flow.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD        := build
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME THREADS

TIME          = /usr/bin/time -f '%e s %M kB'

.PHONY: help FORCE
help:
	@echo "det_tile-synth det_tile-floorplan det_tile-place det_tile-report det_tile-picture"
	@echo "det_tile-ci det_tile-check det_tile-equivalence det_tile-equivalence-place det_tile-early"
	@echo "det_tile-clean tool-versions"

FORCE:

tool-versions:
	@$(TOOL_VERSIONS)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so stages rerun on new content and never on new dates alone.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run_logged,DESIGN,LOG,COMMAND)
define run_logged
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2)"
	@$(TIME) -o $(BUILD)/$(1)/logs/$(2).time env $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@echo "$(1): $(2) done in $$(cat $(BUILD)/$(1)/logs/$(2).time)"
endef

# $(call layout_stage,DESIGN,STAGE,SCRIPT,INPUT,COMMON_SCRIPTS)
define layout_stage
$(BUILD)/$(1)/stamps/$(2): $(BUILD)/$(1)/$(4) flow/$(1)/$(3).tcl flow/$(1)/settings.tcl \
        flow/common/stage.tcl flow/common/platform.tcl $(addprefix flow/common/,$(5)) $$($(1)_SDC) FORCE
	$$(content_stamp)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2)
	$$(call run_logged,$(1),$(2),DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$$($(1)_SDC) $$(LAYOUT) flow/$(1)/$(3).tcl)
endef

# ------------------------------------------------------------------------------
# det_tile
# ------------------------------------------------------------------------------

TILE         := $(BUILD)/det_tile
det_tile_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/det_tile.json"))["files"]))')
det_tile_SDC := constraints/det_tile.func.sdc

.PHONY: det_tile-synth det_tile-floorplan det_tile-place det_tile-report det_tile-picture \
        det_tile-ci det_tile-check det_tile-equivalence det_tile-equivalence-place det_tile-early \
        det_tile-clean

det_tile-synth:       $(TILE)/1_synth.v
det_tile-floorplan:   $(TILE)/2_4_scan_swap.odb
det_tile-place:       $(TILE)/3_4_detail_place.odb $(TILE)/reports/3_place/cells.txt $(TILE)/det_tile.png \
                      $(TILE)/det_tile_ss.lib
det_tile-report:      $(TILE)/reports/3_place/cells.txt
det_tile-picture:     $(TILE)/det_tile.png

# Synthesis
$(TILE)/stamps/1_synth: $(det_tile_RTL) $(det_tile_SDC) tools/synthesize.tcl \
        flow/common/platform.tcl flow/det_tile/settings.tcl FORCE
	$(content_stamp)
$(TILE)/1_synth.v: $(TILE)/stamps/1_synth
	@mkdir -p $(TILE)/reports/1_synth
	$(call run_logged,det_tile,1_synth,DESIGN=det_tile RESULT_DIR=$(TILE) REPORT_DIR=$(TILE)/reports/1_synth \
	    SDC_FILE=$(det_tile_SDC) RTL_FILES="$(det_tile_RTL)" $(SYNTHESIS))

# Floorplan
$(eval $(call layout_stage,det_tile,2_1_floorplan,floorplan,1_synth.v))
$(eval $(call layout_stage,det_tile,2_2_pins,pins,2_1_floorplan.odb))
$(eval $(call layout_stage,det_tile,2_3_power_grid,power_grid,2_2_pins.odb,abstract.tcl))
$(eval $(call layout_stage,det_tile,2_4_scan_swap,scan_swap,2_3_power_grid.odb,scan.tcl))

# Placement
$(eval $(call layout_stage,det_tile,3_1_global_place,global_place,2_4_scan_swap.odb))
$(eval $(call layout_stage,det_tile,3_2_scan_stitch,scan_stitch,3_1_global_place.odb,scan.tcl))
$(eval $(call layout_stage,det_tile,3_3_resize,resize,3_2_scan_stitch.odb))
$(eval $(call layout_stage,det_tile,3_4_detail_place,detail_place,3_3_resize.odb,abstract.tcl))

# Reports and picture at placement
$(TILE)/stamps/report_place: $(TILE)/3_4_detail_place.odb flow/det_tile/report.tcl \
        flow/common/report.tcl flow/common/stage.tcl $(det_tile_SDC) FORCE
	$(content_stamp)
$(TILE)/reports/3_place/cells.txt: $(TILE)/stamps/report_place
	$(call run_logged,det_tile,report_place,DESIGN=det_tile BUILD_DIR=$(TILE) SDC_FILE=$(det_tile_SDC) \
	    $(LAYOUT) flow/det_tile/report.tcl)

# Timing model at placement for the top
$(TILE)/stamps/model_place: $(TILE)/3_4_detail_place.odb flow/det_tile/model.tcl \
        flow/common/model.tcl flow/common/stage.tcl $(det_tile_SDC) FORCE
	$(content_stamp)
$(TILE)/det_tile_ss.lib: $(TILE)/stamps/model_place
	$(call run_logged,det_tile,model_place,DESIGN=det_tile BUILD_DIR=$(TILE) SDC_FILE=$(det_tile_SDC) \
	    $(LAYOUT) flow/det_tile/model.tcl)

$(TILE)/det_tile.png: $(TILE)/3_4_detail_place.odb flow/common/picture.tcl
	$(call run_logged,det_tile,picture,DESIGN=det_tile BUILD_DIR=$(TILE) PICTURE_STAGE=3_4_detail_place \
	    $(PICTURE) flow/common/picture.tcl)

# CI: through global placement and scan stitching, then the checks
$(TILE)/stamps/check: $(TILE)/3_2_scan_stitch.odb flow/det_tile/check.tcl flow/common/check.tcl \
        flow/common/stage.tcl $(det_tile_SDC) FORCE
	$(content_stamp)
$(TILE)/reports/3_place/check.txt: $(TILE)/stamps/check
	$(call run_logged,det_tile,check,DESIGN=det_tile BUILD_DIR=$(TILE) SDC_FILE=$(det_tile_SDC) \
	    $(LAYOUT) flow/det_tile/check.tcl)
	@cp $(TILE)/logs/check.log $@

det_tile-check: $(TILE)/reports/3_place/check.txt
det_tile-ci: det_tile-check det_tile-equivalence

# Equivalence of the synthesized and the stitched netlist with the RTL
$(TILE)/stamps/equivalence_synth: $(TILE)/1_synth.v $(det_tile_RTL) tools/equivalence.sh FORCE
	$(content_stamp)
$(TILE)/equivalence/synth.pass: $(TILE)/stamps/equivalence_synth
	$(call run_logged,det_tile,equivalence_synth,$(EQUIVALENCE) det_tile synth $(TILE)/1_synth.v "$(det_tile_RTL)")
	@touch $@

$(TILE)/stamps/equivalence_scan_stitch: $(TILE)/3_2_scan_stitch.odb $(det_tile_RTL) tools/equivalence.sh FORCE
	$(content_stamp)
$(TILE)/equivalence/scan_stitch.pass: $(TILE)/stamps/equivalence_scan_stitch
	$(call run_logged,det_tile,equivalence_scan_stitch,$(EQUIVALENCE) det_tile scan_stitch $(TILE)/3_2_scan_stitch.v "$(det_tile_RTL)")
	@touch $@

$(TILE)/stamps/equivalence_detail_place: $(TILE)/3_4_detail_place.odb $(det_tile_RTL) tools/equivalence.sh FORCE
	$(content_stamp)
$(TILE)/equivalence/detail_place.pass: $(TILE)/stamps/equivalence_detail_place
	$(call run_logged,det_tile,equivalence_detail_place,$(EQUIVALENCE) det_tile detail_place $(TILE)/3_4_detail_place.v "$(det_tile_RTL)")
	@touch $@

det_tile-equivalence: $(TILE)/equivalence/synth.pass $(TILE)/equivalence/scan_stitch.pass
det_tile-equivalence-place: $(TILE)/equivalence/detail_place.pass

# Early sign-off on the placed DEF
det_tile_SIGNOFF ?= signoff/det_tile.toml

det_tile-early: $(TILE)/3_4_detail_place.odb
	$(SIGNOFF) run $(det_tile_SIGNOFF) --early $(TILE)/3_4_detail_place.def --out $(BUILD)/signoff_early/det_tile

det_tile-clean:
	rm -rf $(TILE)/stamps $(TILE)/logs $(TILE)/reports $(TILE)/stages $(TILE)/equivalence \
	    $(TILE)/*.odb $(TILE)/*.def $(TILE)/*.v $(TILE)/*.lef $(TILE)/*.lib* $(TILE)/*.png $(TILE)/scan_chains.txt

# ------------------------------------------------------------------------------
# otemanu_det
# ------------------------------------------------------------------------------

include tools/otemanu_det.mk
