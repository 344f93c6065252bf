# ==============================================================================
# Makefile  Otemanu-DET implementation and sign-off
# ==============================================================================

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# GRADE=900 builds the 900 MHz grade (levels det_tile_900 and otemanu_det_900)
# and GRADE=lp the low-power build at 800 MHz (det_tile_lp, otemanu_det_lp)
# with the same rules, in build folders of their own and from the changed
# block's sources, those of lp with its own patches on top. GRADE=rf128
# builds the derivative on two 128-word register files (otemanu_det_rf128)
# from lp's sources with the patches of rf128/ on top, on the low-power
# build's tile (det_tile_lp) as that level has made it. Left empty, the
# rules build the 800 MHz levels.
GRADE       ?=
TILE_GRADE  := $(if $(filter rf128,$(GRADE)),lp,$(GRADE))
TILE_LEVEL  := det_tile$(if $(TILE_GRADE),_$(TILE_GRADE))
TOP_LEVEL   := otemanu_det$(if $(GRADE),_$(GRADE))
GRADES      := 900 lp rf128

# The traceback's register file: the 64-word one, or the 128-word one of
# the derivative
SRAM_MASTER := $(if $(filter rf128,$(GRADE)),fakeregfile_128x64,fakeregfile_64x64)
SRAM_LEF     = $(FLOW_HOME)/platforms/asap7/lef/$(SRAM_MASTER).lef

# The changed block's RTL, testbench, model and test cases: patches in eco/
# applied to a copy of those trees
ECO_SOURCES  := build/eco
ECO_TREES    := rtl tb tests model
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))

# The low-power build's sources: the patches in lp/ applied to a copy of
# the changed block's
LP_SOURCES   := build/lp
LP_PATCHES   := $(sort $(wildcard lp/*.patch))

# The derivative's sources: the patches in rf128/ applied to a copy of the
# low-power build's
RF128_SOURCES := build/rf128
RF128_PATCHES := $(sort $(wildcard rf128/*.patch))

# The patched sources of a build: its tile's, and its top's
grade_sources = $(if $(1),$(if $(filter rf128,$(1)),$(RF128_SOURCES),$(if $(filter lp,$(1)),$(LP_SOURCES),$(ECO_SOURCES)))/rtl.sha256)

include tools/flow.mk
include tools/checks.mk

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
	@echo "det_tile-cts det_tile-route det_tile-gds det_tile-views det_tile-signoff"
	@echo "det_tile-ci det_tile-check det_tile-equivalence det_tile-equivalence-place det_tile-early"
	@echo "det_tile-clean tool-versions"
	@echo "otemanu_det-views otemanu_det-signoff"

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

# $(call platform_value,VARIABLES): values of the platform's Tcl variables
platform_value = $(shell FLOW_HOME=$(FLOW_HOME) tclsh <<< 'source flow/common/platform.tcl; puts [concat $(foreach v,$(1),$$$(v))]')

# $(call run_logged,DESIGN,LOG,COMMAND), logged in the design's build folder
# (TILE or TOP)
define run_logged
	@mkdir -p $($(1)_DIR)/logs
	@echo "$(1): $(2)"
	@$(TIME) -o $($(1)_DIR)/logs/$(2).time env $(3) > $($(1)_DIR)/logs/$(2).log 2>&1 \
	    || { tail -20 $($(1)_DIR)/logs/$(2).log; exit 1; }
	@echo "$(1): $(2) done in $$(cat $($(1)_DIR)/logs/$(2).time)"
endef

# $(call stage_script,DESIGN,SCRIPT): a script named common/NAME is the one
# that both levels share, any other is the design's own, or the level's
# where the level has one of that name
stage_script = $(if $(filter common/%,$(2)),flow/$(2).tcl,$(or $(wildcard flow/$($(1)_LEVEL)/$(2).tcl),flow/$(1)/$(2).tcl))

# $(call layout_stage,DESIGN,STAGE,SCRIPT,INPUT,COMMON_SCRIPTS[,SDC])
# SDC: the first file of the list, the rest are what it sources; by default
# the design's main one
define layout_stage
$($(1)_DIR)/stamps/$(2): $($(1)_DIR)/$(4) $(call stage_script,$(1),$(3)) $($(1)_SETTINGS) \
        flow/common/stage.tcl flow/common/platform.tcl $(addprefix flow/common/,$(5)) \
        $(if $(6),$(6),$$($(1)_SDC)) FORCE
	$$(content_stamp)
$($(1)_DIR)/$(2).odb: $($(1)_DIR)/stamps/$(2)
	$$(call run_logged,$(1),$(2),DESIGN=$($(1)_LEVEL) BUILD_DIR=$($(1)_DIR) SDC_FILE=$(if $(6),$(firstword $(6)),$$($(1)_SDC)) \
	    ROUTE_SETTINGS='$$($(1)_ROUTE_SETTINGS)' $$(LAYOUT) $(call stage_script,$(1),$(3)))
endef

# ------------------------------------------------------------------------------
# det_tile
# ------------------------------------------------------------------------------

TILE         := $(BUILD)/$(TILE_LEVEL)
det_tile_DIR  = $(TILE)
det_tile_LEVEL = $(TILE_LEVEL)

# A grade's settings start from the 800 MHz tile's
det_tile_SETTINGS := flow/$(TILE_LEVEL)/settings.tcl $(if $(TILE_GRADE),flow/det_tile/settings.tcl)
GRADE_SOURCES     := $(call grade_sources,$(TILE_GRADE))
TOP_SOURCES       := $(call grade_sources,$(GRADE))
det_tile_RTL ?= $(shell python3 scripts/design_files.py designs/$(TILE_LEVEL).json)
det_tile_SDC := constraints/$(TILE_LEVEL).func.sdc

# Every tile output is made on the tile's own cores, with its own thread
# count also when the top asks for it
$(TILE)/%: CPUS = $(det_tile_CPUS)
$(TILE)/%: THREADS = $(det_tile_THREADS)

.PHONY: det_tile-synth det_tile-floorplan det_tile-place det_tile-report det_tile-picture \
        det_tile-ci det_tile-check det_tile-equivalence det_tile-equivalence-place det_tile-early \
        det_tile-cts det_tile-route det_tile-gds det_tile-views det_tile-signoff det_tile-clean

det_tile-synth:       $(TILE)/1_synth.v
det_tile-floorplan:   $(TILE)/2_4_scan_swap.odb
det_tile-place:       $(TILE)/3_5_spares.odb $(TILE)/reports/3_place/cells.txt $(TILE)/det_tile.png \
                      $(TILE)/det_tile_place_ss.lib
det_tile-cts:         $(TILE)/4_2_clock_repair.odb
det_tile-route:       $(TILE)/5_3_fill.spef $(TILE)/6_1_eco.spef
det_tile-gds:         $(TILE)/final/det_tile.gds
det_tile-report:      $(TILE)/reports/3_place/cells.txt
det_tile-picture:     $(TILE)/det_tile.png

# Synthesis
$(TILE)/stamps/1_synth: $(det_tile_RTL) $(det_tile_SDC) tools/synthesize.tcl \
        flow/common/platform.tcl $(det_tile_SETTINGS) $(GRADE_SOURCES) FORCE
	$(content_stamp)
$(TILE)/1_synth.v: $(TILE)/stamps/1_synth
	@mkdir -p $(TILE)/reports/1_synth
	$(call run_logged,det_tile,1_synth,DESIGN=$(TILE_LEVEL) RESULT_DIR=$(TILE) REPORT_DIR=$(TILE)/reports/1_synth \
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
$(eval $(call layout_stage,det_tile,3_5_spares,common/spares,3_4_detail_place.odb))

# Clock tree and repair, with the scan enable free
det_tile_FLOW_SDC := constraints/$(TILE_LEVEL).flow.sdc
$(eval $(call layout_stage,det_tile,4_1_clock_tree,clock_tree,3_5_spares.odb,clock.tcl,$(det_tile_FLOW_SDC) $(det_tile_SDC)))
$(eval $(call layout_stage,det_tile,4_2_clock_repair,common/clock_repair,4_1_clock_tree.odb,clock.tcl,$(det_tile_FLOW_SDC) $(det_tile_SDC)))

# Routing
$(eval $(call layout_stage,det_tile,5_1_global_route,common/global_route,4_2_clock_repair.odb,,$(det_tile_FLOW_SDC) $(det_tile_SDC)))
$(eval $(call layout_stage,det_tile,5_2_detail_route,common/detail_route,5_1_global_route.odb,,$(det_tile_FLOW_SDC) $(det_tile_SDC)))
$(eval $(call layout_stage,det_tile,5_3_fill,fill,5_2_detail_route.odb,,$(det_tile_FLOW_SDC) $(det_tile_SDC)))

# Extracted timing of a routed stage, and its parasitics
# $(call route_report,STAGE)
define route_report
$(TILE)/stamps/report_$(1): $(TILE)/$(1).odb flow/common/route_report.tcl $(det_tile_SETTINGS) flow/common/report.tcl \
        flow/common/clock.tcl flow/common/stage.tcl $(det_tile_FLOW_SDC) $(det_tile_SDC) FORCE
	$$(content_stamp)
$(TILE)/$(1).spef: $(TILE)/stamps/report_$(1)
	$$(call run_logged,det_tile,report_$(1),DESIGN=$(TILE_LEVEL) BUILD_DIR=$(TILE) SDC_FILE=$(det_tile_FLOW_SDC) \
	    REPORT_STAGE=$(1) $$(LAYOUT) flow/common/route_report.tcl)
endef
$(eval $(call route_report,5_3_fill))
$(eval $(call route_report,6_1_eco))

# ECO on the routed database
$(eval $(call layout_stage,det_tile,6_1_eco,common/eco,5_3_fill.spef,report.tcl,$(det_tile_FLOW_SDC) $(det_tile_SDC)))

# ------------------------------------------------------------------------------
# det_tile hand-off views
# ------------------------------------------------------------------------------

FINAL               := $(TILE)/final
det_tile_FINAL      := 6_1_eco
det_tile_CORNERS    := ss tt ff
det_tile_MODES      := func shift

# Functional timing model and parasitics, one session for each corner
$(TILE)/stamps/views_%: $(TILE)/$(det_tile_FINAL).odb flow/common/views.tcl $(det_tile_SETTINGS) flow/common/model.tcl \
        flow/common/clock.tcl flow/common/stage.tcl flow/common/platform.tcl $(det_tile_SDC) FORCE
	$(content_stamp)
$(FINAL)/det_tile_%.lib: $(TILE)/stamps/views_%
	$(call run_logged,det_tile,views_$*,DESIGN=$(TILE_LEVEL) BUILD_DIR=$(TILE) SDC_FILE=$(det_tile_SDC) \
	    VIEW_STAGE=$(det_tile_FINAL) VIEW_CORNER=$* VIEW_MODE=func $(LAYOUT) flow/common/views.tcl)

# Scan shift timing model on the parasitics of the same corner, one session
# for each corner
det_tile_SHIFT_SDC := constraints/$(TILE_LEVEL).shift.sdc
$(TILE)/stamps/views_shift_%: $(TILE)/$(det_tile_FINAL).odb $(FINAL)/det_tile_%.lib flow/common/views.tcl \
        $(det_tile_SETTINGS) flow/common/model.tcl flow/common/clock.tcl flow/common/stage.tcl \
        flow/common/platform.tcl $(det_tile_SHIFT_SDC) FORCE
	$(content_stamp)
$(FINAL)/det_tile_shift_%.lib: $(TILE)/stamps/views_shift_%
	$(call run_logged,det_tile,views_shift_$*,DESIGN=$(TILE_LEVEL) BUILD_DIR=$(TILE) SDC_FILE=$(det_tile_SHIFT_SDC) \
	    VIEW_STAGE=$(det_tile_FINAL) VIEW_CORNER=$* VIEW_MODE=shift $(LAYOUT) flow/common/views.tcl)

# Abstract
$(TILE)/stamps/views_abstract: $(TILE)/$(det_tile_FINAL).odb flow/common/views_abstract.tcl $(det_tile_SETTINGS) \
        flow/common/abstract.tcl flow/common/stage.tcl $(det_tile_SDC) FORCE
	$(content_stamp)
$(FINAL)/det_tile.lef: $(TILE)/stamps/views_abstract
	$(call run_logged,det_tile,views_abstract,DESIGN=$(TILE_LEVEL) BUILD_DIR=$(TILE) SDC_FILE=$(det_tile_SDC) \
	    VIEW_STAGE=$(det_tile_FINAL) $(LAYOUT) flow/common/views_abstract.tcl)

# GDS, cells merged by KLayout
$(TILE)/stamps/views_gds: $(TILE)/$(det_tile_FINAL).odb flow/common/merge_gds.py flow/common/platform.tcl FORCE
	$(content_stamp)
$(FINAL)/det_tile.gds: $(TILE)/stamps/views_gds
	@mkdir -p $(FINAL)
	$(call run_logged,det_tile,views_gds,$(GDS_STREAM) \
	    -rd def_file=$(TILE)/$(det_tile_FINAL).def -rd gds_out=$@ -rd top_name=det_tile \
	    -rd tech_file="$(call platform_value,layer_map)" -rd lef_files="$(call platform_value,tech_lef cell_lefs)" \
	    -rd cell_gds="$(call platform_value,cell_gds)")

# Stand-alone constraints of each mode and corner, one session for each,
# with the port delays' references resolved on that corner's parasitics
# $(call tile_sdc_view,MODE,CORNER)
define tile_sdc_view
$(TILE)/stamps/sdc_$(1)_$(2): $(TILE)/$(det_tile_FINAL).odb $(FINAL)/det_tile_$(2).lib flow/common/views_sdc.tcl \
        flow/common/model.tcl $(det_tile_SETTINGS) flow/common/stage.tcl flow/common/platform.tcl \
        constraints/$(TILE_LEVEL).$(1).sdc FORCE
	$$(content_stamp)
$(FINAL)/det_tile_$(1)_$(2).sdc: $(TILE)/stamps/sdc_$(1)_$(2)
	$$(call run_logged,det_tile,views_sdc_$(1)_$(2),DESIGN=$(TILE_LEVEL) BUILD_DIR=$(TILE) SDC_FILE=constraints/$(TILE_LEVEL).$(1).sdc \
	    VIEW_STAGE=$(det_tile_FINAL) VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(LAYOUT) flow/common/views_sdc.tcl)
endef
$(foreach mode,$(det_tile_MODES),$(foreach corner,$(det_tile_CORNERS),$(eval $(call tile_sdc_view,$(mode),$(corner)))))

# Layout and netlist as they stand
$(FINAL)/det_tile.def: $(TILE)/$(det_tile_FINAL).odb
	@mkdir -p $(FINAL)
	cp $(TILE)/$(det_tile_FINAL).def $@
$(FINAL)/det_tile.v: $(TILE)/$(det_tile_FINAL).odb
	@mkdir -p $(FINAL)
	cp $(TILE)/$(det_tile_FINAL).v $@

# Picture of the routed tile
$(FINAL)/det_tile.png: $(TILE)/$(det_tile_FINAL).odb flow/common/picture.tcl
	@mkdir -p $(FINAL)
	$(call run_logged,det_tile,picture_final,DESIGN=$(TILE_LEVEL) BUILD_DIR=$(TILE) PICTURE_STAGE=$(det_tile_FINAL) \
	    PICTURE_FILE=$@ $(PICTURE) flow/common/picture.tcl)

# The routed tile's cells with its spares marked
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(FINAL)/det_tile_spares.png: $(TILE)/$(det_tile_FINAL).odb scripts/spare_picture.py
	@mkdir -p $(FINAL)
	$(KLAYOUT_PYTHON) scripts/spare_picture.py $(TILE)/$(det_tile_FINAL).def $@ --width 300 \
	    --lef $(call platform_value,cell_lefs)

# The paths that the top reads take the routed views
$(TILE)/det_tile.lef: $(FINAL)/det_tile.lef
	cp $< $@
$(TILE)/det_tile_ss.lib: $(FINAL)/det_tile_ss.lib
	cp $< $@

det_tile_VIEWS := $(addprefix $(FINAL)/,det_tile.def det_tile.v det_tile.gds det_tile.lef det_tile.png det_tile_spares.png \
                  $(foreach corner,$(det_tile_CORNERS),det_tile_$(corner).lib det_tile_shift_$(corner).lib) \
                  $(foreach mode,$(det_tile_MODES),$(foreach corner,$(det_tile_CORNERS),det_tile_$(mode)_$(corner).sdc))) \
                  $(TILE)/det_tile.lef $(TILE)/det_tile_ss.lib

# The constraints of each mode were once written at one corner alone, under
# the mode's name, and the models' trimmed constraints beside them. Such
# files are removed, so that they are never handed off.
det_tile-views: $(det_tile_VIEWS)
	rm -f $(foreach mode,$(det_tile_MODES),$(FINAL)/det_tile_$(mode).sdc) $(FINAL)/*.lib.sdc

.SECONDARY: $(addprefix $(TILE)/stamps/views_,$(det_tile_CORNERS)) $(addprefix $(TILE)/stamps/views_shift_,$(det_tile_CORNERS)) \
            $(foreach mode,$(det_tile_MODES),$(addprefix $(TILE)/stamps/sdc_$(mode)_,$(det_tile_CORNERS)))

# Reports and picture at placement
$(TILE)/stamps/report_place: $(TILE)/3_5_spares.odb flow/det_tile/report.tcl \
        flow/common/report.tcl flow/common/stage.tcl $(det_tile_SDC) FORCE
	$(content_stamp)
$(TILE)/reports/3_place/cells.txt: $(TILE)/stamps/report_place
	$(call run_logged,det_tile,report_place,DESIGN=$(TILE_LEVEL) BUILD_DIR=$(TILE) SDC_FILE=$(det_tile_SDC) \
	    $(LAYOUT) flow/det_tile/report.tcl)

# Timing model at placement, for a top that starts before the tile is routed
$(TILE)/stamps/model_place: $(TILE)/3_4_detail_place.odb flow/det_tile/model.tcl \
        flow/common/model.tcl flow/common/stage.tcl $(det_tile_SDC) FORCE
	$(content_stamp)
$(TILE)/det_tile_place_ss.lib: $(TILE)/stamps/model_place
	$(call run_logged,det_tile,model_place,DESIGN=$(TILE_LEVEL) BUILD_DIR=$(TILE) SDC_FILE=$(det_tile_SDC) \
	    $(LAYOUT) flow/det_tile/model.tcl)

$(TILE)/det_tile.png: $(TILE)/3_5_spares.odb flow/common/picture.tcl
	$(call run_logged,det_tile,picture,DESIGN=$(TILE_LEVEL) BUILD_DIR=$(TILE) PICTURE_STAGE=3_5_spares \
	    PICTURE_FILE=$@ $(PICTURE) flow/common/picture.tcl)

# CI: through global placement and scan stitching, then the checks
$(TILE)/stamps/check: $(TILE)/3_2_scan_stitch.odb flow/common/check.tcl $(det_tile_SETTINGS) \
        flow/common/stage.tcl $(det_tile_SDC) FORCE
	$(content_stamp)
$(TILE)/reports/3_place/check.txt: $(TILE)/stamps/check
	$(call run_logged,det_tile,check,DESIGN=$(TILE_LEVEL) BUILD_DIR=$(TILE) SDC_FILE=$(det_tile_SDC) \
	    $(LAYOUT) flow/common/check.tcl)
	@cp $(TILE)/logs/check.log $@

det_tile-check: $(TILE)/reports/3_place/check.txt
det_tile-ci: det_tile-check det_tile-equivalence

# Equivalence of the synthesized and the stitched netlist with the RTL
$(TILE)/stamps/equivalence_synth: $(TILE)/1_synth.v $(det_tile_RTL) tools/equivalence.sh FORCE
	$(content_stamp)
$(TILE)/equivalence/synth.pass: $(TILE)/stamps/equivalence_synth
	$(call run_logged,det_tile,equivalence_synth,$(EQUIVALENCE) $(TILE_LEVEL) synth $(TILE)/1_synth.v "$(det_tile_RTL)")
	@touch $@

$(TILE)/stamps/equivalence_scan_stitch: $(TILE)/3_2_scan_stitch.odb $(det_tile_RTL) tools/equivalence.sh FORCE
	$(content_stamp)
$(TILE)/equivalence/scan_stitch.pass: $(TILE)/stamps/equivalence_scan_stitch
	$(call run_logged,det_tile,equivalence_scan_stitch,$(EQUIVALENCE) $(TILE_LEVEL) scan_stitch $(TILE)/3_2_scan_stitch.v "$(det_tile_RTL)")
	@touch $@

$(TILE)/stamps/equivalence_detail_place: $(TILE)/3_4_detail_place.odb $(det_tile_RTL) tools/equivalence.sh FORCE
	$(content_stamp)
$(TILE)/equivalence/detail_place.pass: $(TILE)/stamps/equivalence_detail_place
	$(call run_logged,det_tile,equivalence_detail_place,$(EQUIVALENCE) $(TILE_LEVEL) detail_place $(TILE)/3_4_detail_place.v "$(det_tile_RTL)")
	@touch $@

det_tile-equivalence: $(TILE)/equivalence/synth.pass $(TILE)/equivalence/scan_stitch.pass
det_tile-equivalence-place: $(TILE)/equivalence/detail_place.pass

# Early sign-off on the placed DEF
det_tile_SIGNOFF ?= signoff/$(TILE_LEVEL).toml

det_tile-early: $(TILE)/3_5_spares.odb
	$(SIGNOFF) run $(det_tile_SIGNOFF) --early $(TILE)/3_5_spares.def --out $(BUILD)/signoff_early/$(TILE_LEVEL)

# Full sign-off of the routed tile, one run on the machine at a time
# (SIGNOFF_FLAGS=--record renews the tile's rows of runs/signoff.csv)
det_tile_SIGNOFF_LOCK ?= $(BUILD)/signoff.lock

det_tile-signoff: det_tile-views
	flock $(det_tile_SIGNOFF_LOCK) $(SIGNOFF) run $(det_tile_SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TILE_LEVEL)

det_tile-clean:
	rm -rf $(TILE)/stamps $(TILE)/logs $(TILE)/reports $(TILE)/stages $(TILE)/equivalence \
	    $(TILE)/*.odb $(TILE)/*.def $(TILE)/*.v $(TILE)/*.lef $(TILE)/*.lib* $(TILE)/*.png $(TILE)/scan_chains.txt \
	    $(TILE)/*.spef $(TILE)/final

# ------------------------------------------------------------------------------
# otemanu_det
# ------------------------------------------------------------------------------

include tools/otemanu_det.mk

TOP              := $(BUILD)/$(TOP_LEVEL)
otemanu_det_DIR   = $(TOP)
otemanu_det_SDC  := constraints/$(TOP_LEVEL).func.sdc
otemanu_det_LEVEL     = $(TOP_LEVEL)
otemanu_det_SETTINGS := flow/$(TOP_LEVEL)/settings.tcl $(if $(filter rf128,$(GRADE)),flow/otemanu_det_lp/settings.tcl) \
                        $(if $(GRADE),flow/otemanu_det/settings.tcl)

# The top's own RTL. The tile is a hardened block read from its Liberty, so
# its files stay out, except the modules that the top instantiates as well.
otemanu_det_RTL ?= $(shell python3 scripts/design_files.py designs/$(TOP_LEVEL).json --without designs/$(TILE_LEVEL).json \
                     $(if $(filter rf128,$(GRADE)),--by-name))

# Tile views. The routed tile's are the default. Its placement views
# (otemanu_det_TILE_LEF=$(TILE)/det_tile.lef, otemanu_det_TILE_LIB=
# $(TILE)/det_tile_ss.lib) let the top start before the tile is routed.
otemanu_det_TILE_LEF      ?= $(FINAL)/det_tile.lef
otemanu_det_TILE_LIB      ?= $(FINAL)/det_tile_ss.lib
otemanu_det_TILE_LIB_FAST ?= $(patsubst %_ss.lib,%_ff.lib,$(otemanu_det_TILE_LIB))
otemanu_det_TILE_VIEWS     = $(otemanu_det_TILE_LEF) $(otemanu_det_TILE_LIB)
otemanu_det_ENV            = DESIGN=$(TOP_LEVEL) BUILD_DIR=$(TOP) SDC_FILE=$(otemanu_det_SDC) \
                             TILE_LEF=$(otemanu_det_TILE_LEF) TILE_LIB=$(otemanu_det_TILE_LIB) \
                             TILE_LIB_FAST=$(otemanu_det_TILE_LIB_FAST) \
                             ROUTE_SETTINGS='$(otemanu_det_ROUTE_SETTINGS)'

# Every top output is made on the top's own cores
$(TOP)/%: CPUS = $(otemanu_det_CPUS)
$(TOP)/%: THREADS = $(otemanu_det_THREADS)

# $(call top_stage,STAGE,SCRIPT,INPUT,COMMON_SCRIPTS[,SDC])
define top_stage
$(TOP)/stamps/$(1): $(TOP)/$(3) $(call stage_script,otemanu_det,$(2)) $(otemanu_det_SETTINGS) \
        flow/common/stage.tcl flow/common/platform.tcl $(addprefix flow/common/,$(4)) \
        $(otemanu_det_SDC) $(5) $(otemanu_det_TILE_VIEWS) $(otemanu_det_TILE_LIB_FAST) FORCE
	$$(content_stamp)
$(TOP)/$(1).odb: $(TOP)/stamps/$(1)
	$$(call run_logged,otemanu_det,$(1),$$(otemanu_det_ENV) $(if $(5),SDC_FILE=$(5)) $$(LAYOUT) $(call stage_script,otemanu_det,$(2)))
endef

.PHONY: otemanu_det-synth otemanu_det-floorplan otemanu_det-place otemanu_det-cts otemanu_det-route otemanu_det-report otemanu_det-picture \
        otemanu_det-ci otemanu_det-check otemanu_det-early otemanu_det-views otemanu_det-signoff otemanu_det-clean

otemanu_det-synth:      $(TOP)/1_synth.v
otemanu_det-floorplan:  $(TOP)/2_4_scan_swap.odb
otemanu_det-place:      $(TOP)/3_5_spares.odb $(TOP)/reports/3_place/cells.txt $(TOP)/otemanu_det.png
otemanu_det-cts:        $(TOP)/4_2_clock_repair.odb
otemanu_det-report:     $(TOP)/reports/3_place/cells.txt
otemanu_det-picture:    $(TOP)/otemanu_det.png

# Synthesis
$(TOP)/stamps/1_synth: $(otemanu_det_RTL) $(otemanu_det_SDC) $(otemanu_det_TILE_LIB) tools/synthesize.tcl \
        flow/common/platform.tcl $(otemanu_det_SETTINGS) $(TOP_SOURCES) FORCE
	$(content_stamp)
$(TOP)/1_synth.v: $(TOP)/stamps/1_synth
	@mkdir -p $(TOP)/reports/1_synth
	$(call run_logged,otemanu_det,1_synth,$(otemanu_det_ENV) RESULT_DIR=$(TOP) REPORT_DIR=$(TOP)/reports/1_synth \
	    RTL_FILES="$(otemanu_det_RTL)" $(SYNTHESIS))

# Floorplan
$(eval $(call top_stage,2_1_floorplan,floorplan,1_synth.v))
$(eval $(call top_stage,2_2_pins,pins,2_1_floorplan.odb))
$(eval $(call top_stage,2_3_power_grid,power_grid,2_2_pins.odb))
$(eval $(call top_stage,2_4_scan_swap,scan_swap,2_3_power_grid.odb,scan.tcl))

# Placement
$(eval $(call top_stage,3_1_global_place,global_place,2_4_scan_swap.odb))
$(eval $(call top_stage,3_2_scan_stitch,scan_stitch,3_1_global_place.odb,scan.tcl))
$(eval $(call top_stage,3_3_resize,resize,3_2_scan_stitch.odb))
$(eval $(call top_stage,3_4_detail_place,detail_place,3_3_resize.odb))
$(eval $(call top_stage,3_5_spares,common/spares,3_4_detail_place.odb))

# Clock tree and repair at both corners, with the scan enable free
otemanu_det_FLOW_SDC := constraints/$(TOP_LEVEL).flow.sdc
$(eval $(call top_stage,4_1_clock_tree,clock_tree,3_5_spares.odb,clock.tcl,$(otemanu_det_FLOW_SDC)))
$(eval $(call top_stage,4_2_clock_repair,common/clock_repair,4_1_clock_tree.odb,clock.tcl,$(otemanu_det_FLOW_SDC)))

# Routing on M2 to M7 and fill
$(eval $(call top_stage,5_1_global_route,common/global_route,4_2_clock_repair.odb,,$(otemanu_det_FLOW_SDC)))
$(eval $(call top_stage,5_2_detail_route,common/detail_route,5_1_global_route.odb,,$(otemanu_det_FLOW_SDC)))
$(eval $(call top_stage,5_3_fill,fill,5_2_detail_route.odb,,$(otemanu_det_FLOW_SDC)))

# Extracted timing of a routed stage, its parasitics, and the timing of
# each sign-off mode on them
# $(call top_route_report,STAGE)
define top_route_report
$(TOP)/stamps/report_$(1): $(TOP)/$(1).odb flow/common/route_report.tcl $(otemanu_det_SETTINGS) flow/common/report.tcl \
        flow/common/clock.tcl flow/common/stage.tcl $(otemanu_det_FLOW_SDC) $(otemanu_det_SDC) FORCE
	$$(content_stamp)
$(TOP)/$(1).spef: $(TOP)/stamps/report_$(1)
	$$(call run_logged,otemanu_det,report_$(1),$$(otemanu_det_ENV) SDC_FILE=$(otemanu_det_FLOW_SDC) \
	    REPORT_STAGE=$(1) $$(LAYOUT) flow/common/route_report.tcl)
$(TOP)/reports/$(1)/%_slack.txt: $(TOP)/$(1).spef flow/otemanu_det/mode_timing.tcl $(otemanu_det_SETTINGS) \
        flow/common/stage.tcl flow/common/report.tcl constraints/$(TOP_LEVEL).%.sdc
	$$(call run_logged,otemanu_det,timing_$(1)_$$*,$$(otemanu_det_ENV) SDC_FILE=constraints/$(TOP_LEVEL).$$*.sdc \
	    REPORT_STAGE=$(1) REPORT_MODE=$$* $$(LAYOUT) flow/otemanu_det/mode_timing.tcl)
endef
$(eval $(call top_route_report,5_3_fill))
$(eval $(call top_route_report,6_1_eco))

# ECO on the routed database and its parasitics
$(eval $(call top_stage,6_1_eco,common/eco,5_3_fill.spef,report.tcl,$(otemanu_det_FLOW_SDC)))
$(TOP)/stamps/6_1_eco: $(TOP)/5_3_fill.odb

otemanu_det_MODES := func shift
otemanu_det-route:      $(TOP)/5_3_fill.spef $(TOP)/6_1_eco.spef \
                        $(foreach mode,$(otemanu_det_MODES),$(TOP)/reports/6_1_eco/$(mode)_slack.txt)

# ------------------------------------------------------------------------------
# otemanu_det metal-only change of release 1.4
# ------------------------------------------------------------------------------

# The register file's Liberty for sign-off, without the placeholder power
# tables, since the specification counts 1.0 mW for each SRAM. It stands
# ahead of every sign-off rule that names it, the changed block's included
MACRO_VIEWS      := $(BUILD)/macros
$(MACRO_VIEWS)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_power_view.py
	@mkdir -p $(@D)
	python3 scripts/macro_power_view.py $< $@

# The build's own register file, and both for the runs that judge every build
otemanu_det_SIGNOFF_VIEWS := $(MACRO_VIEWS)/$(SRAM_MASTER).lib
ALL_SIGNOFF_VIEWS         := $(MACRO_VIEWS)/fakeregfile_64x64.lib $(MACRO_VIEWS)/fakeregfile_128x64.lib

# The routed block of release 1.3 (run 36) is the base, rebuilt from the
# RTL and scripts as they are. The change's sources are made at the top of
# this file.

# The model's byte code is left out, so that running it changes nothing here
eco_files = $(sort $(shell find $(1) -type f -not -path '*/__pycache__/*'))

$(BUILD)/stamps/eco_sources: $(call eco_files,$(ECO_TREES)) $(ECO_PATCHES) FORCE
	$(content_stamp)
$(ECO_SOURCES)/sources.sha256 $(ECO_SOURCES)/rtl.sha256 &: $(BUILD)/stamps/eco_sources
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r $(ECO_TREES) $(ECO_SOURCES)/
	find $(ECO_SOURCES) -name __pycache__ -prune -exec rm -rf {} +
	$(foreach patch,$(ECO_PATCHES),patch -p1 --no-backup-if-mismatch -s -d $(ECO_SOURCES) -i $(abspath $(patch)) &&) true
	cd $(ECO_SOURCES) && find rtl -type f | sort | xargs sha256sum > rtl.sha256
	cd $(ECO_SOURCES) && find $(ECO_TREES) -type f -not -path '*/__pycache__/*' | sort | xargs sha256sum > sources.sha256

# Each copied file is made by the rule above
$(ECO_SOURCES)/%: $(ECO_SOURCES)/sources.sha256 ;

# The low-power build's copy
$(BUILD)/stamps/lp_sources: $(ECO_SOURCES)/sources.sha256 $(LP_PATCHES) FORCE
	$(content_stamp)
$(LP_SOURCES)/sources.sha256 $(LP_SOURCES)/rtl.sha256 &: $(BUILD)/stamps/lp_sources
	rm -rf $(LP_SOURCES)
	mkdir -p $(LP_SOURCES)
	cp -r $(addprefix $(ECO_SOURCES)/,$(ECO_TREES)) $(LP_SOURCES)/
	$(foreach patch,$(LP_PATCHES),patch -p1 --no-backup-if-mismatch -s -d $(LP_SOURCES) -i $(abspath $(patch)) &&) true
	cd $(LP_SOURCES) && find rtl -type f | sort | xargs sha256sum > rtl.sha256
	cd $(LP_SOURCES) && find $(ECO_TREES) -type f -not -path '*/__pycache__/*' | sort | xargs sha256sum > sources.sha256

$(LP_SOURCES)/%: $(LP_SOURCES)/sources.sha256 ;

.PHONY: lp-sources
lp-sources: $(LP_SOURCES)/sources.sha256

# The derivative's copy, on the low-power build's
$(BUILD)/stamps/rf128_sources: $(LP_SOURCES)/sources.sha256 $(RF128_PATCHES) FORCE
	$(content_stamp)
$(RF128_SOURCES)/sources.sha256 $(RF128_SOURCES)/rtl.sha256 &: $(BUILD)/stamps/rf128_sources
	rm -rf $(RF128_SOURCES)
	mkdir -p $(RF128_SOURCES)
	cp -r $(addprefix $(LP_SOURCES)/,$(ECO_TREES)) $(RF128_SOURCES)/
	$(foreach patch,$(RF128_PATCHES),patch -p1 --no-backup-if-mismatch -s -d $(RF128_SOURCES) -i $(abspath $(patch)) &&) true
	cd $(RF128_SOURCES) && find rtl -type f | sort | xargs sha256sum > rtl.sha256
	cd $(RF128_SOURCES) && find $(ECO_TREES) -type f -not -path '*/__pycache__/*' | sort | xargs sha256sum > sources.sha256

$(RF128_SOURCES)/%: $(RF128_SOURCES)/sources.sha256 ;

.PHONY: rf128-sources
rf128-sources: $(RF128_SOURCES)/sources.sha256

.PHONY: eco-sources otemanu_det-eco check-eco-base check-eco-base-bad check-eco-def-bad
eco-sources: $(ECO_SOURCES)/sources.sha256

# The patched RTL of the top, synthesized as the base was
otemanu_det_ECO_DESIGN := designs/otemanu_det_eco.json
otemanu_det_ECO_RTL     = $(shell python3 scripts/design_files.py $(otemanu_det_ECO_DESIGN) --without designs/det_tile.json)
ECO_SYNTH := $(TOP)/eco_synth

$(TOP)/stamps/eco_synth: $(ECO_SOURCES)/rtl.sha256 $(otemanu_det_ECO_DESIGN) $(otemanu_det_SDC) $(otemanu_det_TILE_LIB) \
        tools/synthesize.tcl flow/common/platform.tcl flow/otemanu_det/settings.tcl FORCE
	$(content_stamp)
$(ECO_SYNTH)/1_synth.v: $(TOP)/stamps/eco_synth
	@mkdir -p $(ECO_SYNTH)/reports
	$(call run_logged,otemanu_det,eco_synth,$(otemanu_det_ENV) RESULT_DIR=$(ECO_SYNTH) REPORT_DIR=$(ECO_SYNTH)/reports \
	    RTL_FILES="$(otemanu_det_ECO_RTL)" $(SYNTHESIS))

# Leaves of the changed registers' cones in the new netlist
$(TOP)/stamps/eco_cones: $(ECO_SYNTH)/1_synth.v flow/otemanu_det/eco_cones.tcl flow/otemanu_det/eco_settings.tcl flow/otemanu_det/eco_query.tcl \
        flow/otemanu_det/settings.tcl flow/common/stage.tcl flow/common/platform.tcl $(otemanu_det_TILE_VIEWS) FORCE
	$(content_stamp)
$(TOP)/eco_cones.tcl: $(TOP)/stamps/eco_cones
	$(call run_logged,otemanu_det,eco_cones,$(otemanu_det_ENV) ECO_NETLIST=$(ECO_SYNTH)/1_synth.v \
	    $(LAYOUT) flow/otemanu_det/eco_cones.tcl)

# Spares connected and their nets routed in a session of the base's DEF,
# with every other wire held; those nets then built into the base's own
# database, and the stage's DEF held to the base's with them in place
ECO_STAGE := 7_1_metal_eco
$(TOP)/stamps/$(ECO_STAGE): $(TOP)/6_1_eco.odb $(TOP)/eco_cones.tcl flow/otemanu_det/metal_eco.tcl \
        flow/otemanu_det/eco_settings.tcl flow/otemanu_det/eco_query.tcl flow/otemanu_det/eco_splice.py flow/otemanu_det/metal_eco_final.tcl \
        flow/otemanu_det/settings.tcl flow/common/stage.tcl flow/common/platform.tcl $(otemanu_det_FLOW_SDC) \
        $(otemanu_det_TILE_VIEWS) FORCE
	$(content_stamp)
$(TOP)/$(ECO_STAGE).odb: $(TOP)/stamps/$(ECO_STAGE)
	$(call run_logged,otemanu_det,$(ECO_STAGE)_route,$(otemanu_det_ENV) $(LAYOUT) flow/otemanu_det/metal_eco.tcl)
	$(call run_logged,otemanu_det,$(ECO_STAGE),$(otemanu_det_ENV) SDC_FILE=$(otemanu_det_FLOW_SDC) \
	    $(LAYOUT) flow/otemanu_det/metal_eco_final.tcl)
	python3 flow/otemanu_det/eco_splice.py $(TOP)/6_1_eco.def $(TOP)/$(ECO_STAGE)_routed.def \
	    $(TOP)/$(ECO_STAGE)_nets.txt $(TOP)/$(ECO_STAGE).def
$(eval $(call top_route_report,$(ECO_STAGE)))

# Extracted timing of the paths that the change made
$(TOP)/reports/7_metal_eco/changed_paths.txt: $(TOP)/$(ECO_STAGE).spef $(TOP)/$(ECO_STAGE).odb flow/otemanu_det/eco_timing.tcl
	$(call run_logged,otemanu_det,eco_timing,$(otemanu_det_ENV) SDC_FILE=$(otemanu_det_FLOW_SDC) \
	    $(LAYOUT) flow/otemanu_det/eco_timing.tcl)

otemanu_det-eco: $(TOP)/$(ECO_STAGE).spef $(TOP)/reports/7_metal_eco/changed_paths.txt \
                 $(foreach mode,$(otemanu_det_MODES),$(TOP)/reports/$(ECO_STAGE)/$(mode)_slack.txt)

# Hand-off views of the changed block, made by the views' rules below on the
# change's stage, in a folder of their own
ECO_FINAL    := $(TOP)/eco_final
ECO_VIEW_ENV := otemanu_det_FINAL=$(ECO_STAGE) TOP_FINAL=$(ECO_FINAL) otemanu_det_CHAINS=$(TOP)/$(ECO_STAGE)_chains.txt

.PHONY: otemanu_det-eco-views otemanu_det-eco-signoff checks-eco
otemanu_det-eco-views: otemanu_det-eco
	$(MAKE) --no-print-directory otemanu_det-views $(ECO_VIEW_ENV)

# Layers of the changed block's GDS whose shapes differ from the base's,
# and a picture of the change, for the run record
.PHONY: otemanu_det-eco-masks
otemanu_det-eco-masks: $(TOP)/reports/7_metal_eco/masks.txt
$(TOP)/reports/7_metal_eco/masks.txt: $(TOP)/final/otemanu_det.gds $(ECO_FINAL)/otemanu_det.gds scripts/mask_diff.py
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(TOP)/final/otemanu_det.gds $(ECO_FINAL)/otemanu_det.gds \
	    $(call platform_value,layer_map) > $@.tmp
	mv $@.tmp $@

# The port area of the changed block: spares in red, used spares in green,
# the rerouted nets' wiring in yellow
$(TOP)/reports/7_metal_eco/change.png: $(TOP)/$(ECO_STAGE).odb scripts/spare_picture.py $(otemanu_det_TILE_LEF)
	$(KLAYOUT_PYTHON) scripts/spare_picture.py $(TOP)/$(ECO_STAGE).def $@ --width 600 --window 0 76 12 88 \
	    --used $$(cat $(TOP)/$(ECO_STAGE)_spares.txt) --nets $(TOP)/$(ECO_STAGE)_nets.txt \
	    --lef $(call platform_value,cell_lefs) $(otemanu_det_TILE_LEF) $(SRAM_LEF)

otemanu_det-eco-masks: $(TOP)/reports/7_metal_eco/change.png

# Sign-off of the changed block, one run on the machine at a time
# (SIGNOFF_FLAGS=--record renews its rows of runs/signoff.csv)
otemanu_det_ECO_SIGNOFF ?= signoff/otemanu_det_eco.toml

otemanu_det-eco-signoff: otemanu_det-eco-views $(otemanu_det_SIGNOFF_VIEWS) eco-sources
	$(SIGNOFF_FULL) run $(otemanu_det_ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/otemanu_det_eco

# The project's checks on the changed block's views, in a folder of their
# own: the spares held to the change's list, the spliced chain shifted, the
# patched RTL and its synthesis reset from an unknown state
ECO_CHECK_VARS = CHECK_VIEWS=final CHECK_DIR=$(BUILD)/checks_eco CHECK_TOP_FINAL=$(ECO_FINAL) \
                 CHECK_TOP_ROUTED=$(TOP)/$(ECO_STAGE).odb CHECK_TOP_CHAINS=$(ECO_FINAL)/otemanu_det_scan_chains.txt \
                 CHECK_CHANGE=release_1_4 CHECK_TOP_SYNTH=$(ECO_SYNTH)/1_synth.v \
                 CHECK_TOP_RTL="$(shell python3 scripts/design_files.py $(otemanu_det_ECO_DESIGN))"

checks-eco: otemanu_det-eco-views eco-sources $(ECO_SYNTH)/1_synth.v
	$(MAKE) --no-print-directory -k checks check-scan-change-bad $(ECO_CHECK_VARS)

# The rebuilt base is the routed block of run 36, byte for byte. The
# damaged copy moves one cell by one site.
define eco_base_compare
	@sha256sum $(1) | cut -d' ' -f1 | diff -q - <(grep -v '^#' flow/otemanu_det/base_def.sha256) > /dev/null \
	    || { echo "check-eco-base: FAULT: $(1) is not the DEF of run 36"; exit 1; }
	@echo "check-eco-base: $(1) is the DEF of run 36"
endef

check-eco-base: $(TOP)/6_1_eco.odb
	$(call eco_base_compare,$(TOP)/6_1_eco.def)

check-eco-base-bad: $(TOP)/6_1_eco.odb
	@mkdir -p $(BUILD)/checks/bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text = re.sub(r"(PLACED \( )([0-9]+)", lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1); \
	    open(sys.argv[2], "w").write(text)' $(TOP)/6_1_eco.def $(BUILD)/checks/bad/6_1_eco.def
	@if $(MAKE) --no-print-directory -s check-eco-base-copy ECO_BASE_COPY=$(BUILD)/checks/bad/6_1_eco.def \
	        > $(BUILD)/checks/bad/eco_base.log 2>&1; then \
	    echo "check-eco-base-bad: FAIL, the check passed the damaged copy"; exit 1; \
	fi; grep FAULT $(BUILD)/checks/bad/eco_base.log && echo "check-eco-base-bad: PASS, the check failed on the damaged copy"

.PHONY: check-eco-base-copy
check-eco-base-copy:
	$(call eco_base_compare,$(ECO_BASE_COPY))

# The changed DEF against the base and the routed nets, on a copy in which
# one held net's first wire point moves by one track
.PHONY: check-eco-def-bad
check-eco-def-bad: $(TOP)/$(ECO_STAGE).odb
	@mkdir -p $(BUILD)/checks/bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text = re.sub(r"(\n    - _17349_ .*?ROUTED M\d \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 36), text, count=1, flags=re.S); \
	    open(sys.argv[2], "w").write(text)' $(TOP)/$(ECO_STAGE).def $(BUILD)/checks/bad/$(ECO_STAGE).def
	@if python3 flow/otemanu_det/eco_splice.py $(TOP)/6_1_eco.def $(TOP)/$(ECO_STAGE)_routed.def $(TOP)/$(ECO_STAGE)_nets.txt \
	        $(BUILD)/checks/bad/$(ECO_STAGE).def > $(BUILD)/checks/bad/eco_def.log 2>&1; then \
	    echo "check-eco-def-bad: FAIL, the check passed the damaged copy"; exit 1; \
	fi; grep "net _17349_ differs" $(BUILD)/checks/bad/eco_def.log \
	    && echo "check-eco-def-bad: PASS, the check failed on the damaged copy"

# ------------------------------------------------------------------------------
# otemanu_det hand-off views
# ------------------------------------------------------------------------------

TOP_FINAL              ?= $(TOP)/final
otemanu_det_FINAL      ?= 6_1_eco
otemanu_det_CHAINS     ?= $(TOP)/scan_chains.txt

# Each routed stage keeps stamps of its own views, so that the base's and
# the change's views are made side by side (otemanu_det_FINAL=STAGE
# TOP_FINAL=DIR)
VIEW_STAMPS            := $(TOP)/stamps/views_$(otemanu_det_FINAL)
otemanu_det_CORNERS    := ss tt ff

# $(call tile_model,MODE,CORNER): the tile's model that the top's views read
tile_model = $(patsubst %_ss.lib,%_$(if $(filter func,$(1)),,$(1)_)$(2).lib,$(otemanu_det_TILE_LIB))

# Functional timing model and parasitics, one session for each corner, with
# the tile's model of the same corner
$(VIEW_STAMPS)/views_%: $(TOP)/$(otemanu_det_FINAL).odb flow/common/views.tcl $(otemanu_det_SETTINGS) flow/common/model.tcl \
        flow/common/clock.tcl flow/common/stage.tcl flow/common/platform.tcl $(otemanu_det_SDC) \
        $(foreach corner,$(otemanu_det_CORNERS),$(call tile_model,func,$(corner))) FORCE
	$(content_stamp)
$(TOP_FINAL)/otemanu_det_%.lib: $(VIEW_STAMPS)/views_%
	$(call run_logged,otemanu_det,views_$*,$(otemanu_det_ENV) VIEW_STAGE=$(otemanu_det_FINAL) VIEW_DIR=$(TOP_FINAL) VIEW_CORNER=$* \
	    VIEW_MODE=func $(LAYOUT) flow/common/views.tcl)

# Scan shift timing model on the parasitics of the same corner, with the
# tile's shift model of that corner
otemanu_det_SHIFT_SDC := constraints/$(TOP_LEVEL).shift.sdc
define top_shift_model
$(VIEW_STAMPS)/views_shift_$(1): $(TOP)/$(otemanu_det_FINAL).odb $(TOP_FINAL)/otemanu_det_$(1).lib flow/common/views.tcl \
        $(otemanu_det_SETTINGS) flow/common/model.tcl flow/common/clock.tcl flow/common/stage.tcl \
        flow/common/platform.tcl $(otemanu_det_SHIFT_SDC) \
        $(call tile_model,shift,$(1)) FORCE
	$$(content_stamp)
$(TOP_FINAL)/otemanu_det_shift_$(1).lib: $(VIEW_STAMPS)/views_shift_$(1)
	$$(call run_logged,otemanu_det,views_shift_$(1),$$(otemanu_det_ENV) SDC_FILE=$(otemanu_det_SHIFT_SDC) \
	    VIEW_STAGE=$(otemanu_det_FINAL) VIEW_DIR=$(TOP_FINAL) VIEW_CORNER=$(1) VIEW_MODE=shift $$(LAYOUT) flow/common/views.tcl)
endef
$(foreach corner,$(otemanu_det_CORNERS),$(eval $(call top_shift_model,$(corner))))

# Abstract
$(VIEW_STAMPS)/views_abstract: $(TOP)/$(otemanu_det_FINAL).odb flow/common/views_abstract.tcl $(otemanu_det_SETTINGS) \
        flow/common/abstract.tcl flow/common/stage.tcl FORCE
	$(content_stamp)
$(TOP_FINAL)/otemanu_det.lef: $(VIEW_STAMPS)/views_abstract
	$(call run_logged,otemanu_det,views_abstract,$(otemanu_det_ENV) VIEW_STAGE=$(otemanu_det_FINAL) VIEW_DIR=$(TOP_FINAL) \
	    $(LAYOUT) flow/common/views_abstract.tcl)

# GDS with the cells and the tile; the register file has no layout
$(VIEW_STAMPS)/views_gds: $(TOP)/$(otemanu_det_FINAL).odb flow/common/merge_gds.py flow/common/platform.tcl \
        $(FINAL)/det_tile.gds FORCE
	$(content_stamp)
$(TOP_FINAL)/otemanu_det.gds: $(VIEW_STAMPS)/views_gds
	@mkdir -p $(@D)
	$(call run_logged,otemanu_det,views_gds,$(GDS_STREAM) \
	    -rd def_file=$(TOP)/$(otemanu_det_FINAL).def -rd gds_out=$@ -rd top_name=otemanu_det \
	    -rd allow_empty='fakeregfile.*' -rd tech_file="$(call platform_value,layer_map)" \
	    -rd lef_files="$(call platform_value,tech_lef cell_lefs) $(abspath $(otemanu_det_TILE_LEF)) $(SRAM_LEF)" \
	    -rd cell_gds="$(call platform_value,cell_gds) $(abspath $(FINAL)/det_tile.gds)")

# Stand-alone constraints of each mode and corner, one session for each,
# with the port delays' references resolved on that corner's parasitics
# $(call top_sdc_view,MODE,CORNER)
define top_sdc_view
$(VIEW_STAMPS)/sdc_$(1)_$(2): $(TOP)/$(otemanu_det_FINAL).odb $(TOP_FINAL)/otemanu_det_$(2).lib $(call tile_model,$(1),$(2)) \
        flow/common/views_sdc.tcl flow/common/model.tcl $(otemanu_det_SETTINGS) flow/common/stage.tcl \
        flow/common/platform.tcl constraints/$(TOP_LEVEL).$(1).sdc FORCE
	$$(content_stamp)
$(TOP_FINAL)/otemanu_det_$(1)_$(2).sdc: $(VIEW_STAMPS)/sdc_$(1)_$(2)
	$$(call run_logged,otemanu_det,views_sdc_$(1)_$(2),$$(otemanu_det_ENV) SDC_FILE=constraints/$(TOP_LEVEL).$(1).sdc \
	    VIEW_STAGE=$(otemanu_det_FINAL) VIEW_DIR=$(TOP_FINAL) VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(LAYOUT) flow/common/views_sdc.tcl)
endef
$(foreach mode,$(otemanu_det_MODES),$(foreach corner,$(otemanu_det_CORNERS),$(eval $(call top_sdc_view,$(mode),$(corner)))))

# Layout and netlist as they stand
$(TOP_FINAL)/otemanu_det.def: $(TOP)/$(otemanu_det_FINAL).odb
	@mkdir -p $(@D)
	cp $(TOP)/$(otemanu_det_FINAL).def $@
$(TOP_FINAL)/otemanu_det.v: $(TOP)/$(otemanu_det_FINAL).odb
	@mkdir -p $(@D)
	cp $(TOP)/$(otemanu_det_FINAL).v $@

# Scan chains of the routed top
$(TOP_FINAL)/otemanu_det_scan_chains.txt: $(TOP)/$(otemanu_det_FINAL).odb $(otemanu_det_CHAINS)
	@mkdir -p $(@D)
	cp $(otemanu_det_CHAINS) $@

# Picture of the routed top
$(TOP_FINAL)/otemanu_det.png: $(TOP)/$(otemanu_det_FINAL).odb flow/otemanu_det/picture.tcl
	@mkdir -p $(@D)
	$(call run_logged,otemanu_det,picture_final,$(otemanu_det_ENV) PICTURE_STAGE=$(otemanu_det_FINAL) \
	    PICTURE_FILE=$@ $(PICTURE) flow/otemanu_det/picture.tcl)

# The routed block's cells with the top's spares marked
$(TOP_FINAL)/otemanu_det_spares.png: $(TOP)/$(otemanu_det_FINAL).odb scripts/spare_picture.py $(otemanu_det_TILE_LEF)
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/spare_picture.py $(TOP)/$(otemanu_det_FINAL).def $@ \
	    --lef $(call platform_value,cell_lefs) $(otemanu_det_TILE_LEF) $(SRAM_LEF)

otemanu_det_VIEWS := $(addprefix $(TOP_FINAL)/,otemanu_det.def otemanu_det.v otemanu_det.gds otemanu_det.lef otemanu_det.png \
                     otemanu_det_spares.png otemanu_det_scan_chains.txt \
                     $(foreach corner,$(otemanu_det_CORNERS),otemanu_det_$(corner).lib otemanu_det_shift_$(corner).lib) \
                     $(foreach mode,$(otemanu_det_MODES),$(foreach corner,$(otemanu_det_CORNERS),otemanu_det_$(mode)_$(corner).sdc)))

# Stale constraints files are removed, as at the tile
otemanu_det-views: $(otemanu_det_VIEWS)
	rm -f $(foreach mode,$(otemanu_det_MODES),$(TOP_FINAL)/otemanu_det_$(mode).sdc) $(TOP_FINAL)/*.lib.sdc

.SECONDARY: $(addprefix $(VIEW_STAMPS)/views_,$(otemanu_det_CORNERS)) $(addprefix $(VIEW_STAMPS)/views_shift_,$(otemanu_det_CORNERS)) \
            $(foreach mode,$(otemanu_det_MODES),$(addprefix $(VIEW_STAMPS)/sdc_$(mode)_,$(otemanu_det_CORNERS)))

# Bump fields of the sign-off configuration, from the power grid stage, in
# each orientation and both alignments of the SoC's array
# (the released outline's fields, or the derivative's own for its height:
# make otemanu_det_rf128-bump-fields)
FIELD_PREFIX := $(if $(filter rf128,$(GRADE)),$(TOP_LEVEL),otemanu_det)

.PHONY: bump-fields otemanu_det-bump-fields
otemanu_det-bump-fields: bump-fields
bump-fields: $(TOP)/2_3_power_grid.odb scripts/bump_field.py
	python3 scripts/bump_field.py $(TOP)/2_3_power_grid.def --orientation R0 \
	    --output-name $(FIELD_PREFIX).field_r0.toml > signoff/$(FIELD_PREFIX).field_r0.toml
	python3 scripts/bump_field.py $(TOP)/2_3_power_grid.def --orientation MY \
	    --output-name $(FIELD_PREFIX).field_my.toml > signoff/$(FIELD_PREFIX).field_my.toml
	python3 scripts/bump_field.py $(TOP)/2_3_power_grid.def --orientation R0 --start 1 \
	    --output-name $(FIELD_PREFIX).field_r0_second.toml > signoff/$(FIELD_PREFIX).field_r0_second.toml
	python3 scripts/bump_field.py $(TOP)/2_3_power_grid.def --orientation MY --start 1 \
	    --output-name $(FIELD_PREFIX).field_my_second.toml > signoff/$(FIELD_PREFIX).field_my_second.toml

# Static drop of the other bump fields, each by the sign-off's power and ir
# checks alone with that field in place of r0
otemanu_det_OTHER_FIELDS := my r0_second my_second

# At 800 MHz the block as handed off is the changed one, so its fields are
# judged. A grade's block is judged as it stands.
otemanu_det_FIELD_SIGNOFF = $(if $(GRADE),$(otemanu_det_SIGNOFF),$(otemanu_det_ECO_SIGNOFF))

.PHONY: otemanu_det-fields
otemanu_det-fields: $(if $(GRADE),otemanu_det-views,otemanu_det-eco-views) $(otemanu_det_SIGNOFF_VIEWS) eco-sources
	$(foreach field,$(otemanu_det_OTHER_FIELDS),$(SIGNOFF_FULL) run $(otemanu_det_FIELD_SIGNOFF) -D field=$(field) \
	    --only power,ir --out $(BUILD)/signoff_fields/$(if $(GRADE),$(TOP_LEVEL)_)$(field) &&) true

# Full sign-off, one run on the machine at a time
otemanu_det-signoff: otemanu_det-views $(otemanu_det_SIGNOFF_VIEWS)
	$(SIGNOFF_FULL) run $(otemanu_det_SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP_LEVEL)

# Reports and picture at placement
$(TOP)/stamps/report_place: $(TOP)/3_5_spares.odb flow/otemanu_det/report.tcl \
        flow/common/report.tcl flow/common/stage.tcl $(otemanu_det_SDC) $(otemanu_det_TILE_VIEWS) FORCE
	$(content_stamp)
$(TOP)/reports/3_place/cells.txt: $(TOP)/stamps/report_place
	$(call run_logged,otemanu_det,report_place,$(otemanu_det_ENV) $(LAYOUT) flow/otemanu_det/report.tcl)

# Overflowed gcell edges of the top's global route over its floorplan, as
# drawn for runs 19 and 21. The router writes the report only where edges
# overflow.
.PHONY: otemanu_det-congestion
otemanu_det-congestion: $(TOP)/5_1_global_route.odb flow/otemanu_det/congestion_picture.py
	@test -f $(TOP)/reports/5_route/congestion.rpt || { echo "no congestion report: no gcell edge overflowed"; exit 1; }
	$(KLAYOUT_PYTHON) flow/otemanu_det/congestion_picture.py $(TOP)/5_1_global_route.def \
	    $(TOP)/reports/5_route/congestion.rpt $(TOP)/otemanu_det_congestion.png \
	    $(call platform_value,cell_lefs) $(otemanu_det_TILE_LEF) $(SRAM_LEF)

$(TOP)/otemanu_det.png: $(TOP)/3_5_spares.odb flow/otemanu_det/picture.tcl
	$(call run_logged,otemanu_det,picture,$(otemanu_det_ENV) PICTURE_STAGE=3_5_spares \
	    $(PICTURE) flow/otemanu_det/picture.tcl)

# CI: through global placement and scan stitching, then the checks
$(TOP)/stamps/check: $(TOP)/3_2_scan_stitch.odb flow/common/check.tcl $(otemanu_det_SETTINGS) \
        flow/common/stage.tcl $(otemanu_det_SDC) $(otemanu_det_TILE_VIEWS) FORCE
	$(content_stamp)
$(TOP)/reports/3_place/check.txt: $(TOP)/stamps/check
	$(call run_logged,otemanu_det,check,$(otemanu_det_ENV) $(LAYOUT) flow/common/check.tcl)
	@cp $(TOP)/logs/check.log $@

otemanu_det-check: $(TOP)/reports/3_place/check.txt
otemanu_det-ci: otemanu_det-synth otemanu_det-check otemanu_det-early

# Equivalence of the top's synthesized and stitched netlists with its RTL,
# the tiles and register files compared at their pins
otemanu_det_EQUIVALENCE_ENV = TILE_LEF=$(otemanu_det_TILE_LEF) TILE_LIB=$(otemanu_det_TILE_LIB)

$(TOP)/stamps/equivalence_synth: $(TOP)/1_synth.v $(otemanu_det_RTL) $(otemanu_det_TILE_LIB) $(otemanu_det_SETTINGS) \
        tools/equivalence.sh FORCE
	$(content_stamp)
$(TOP)/equivalence/synth.pass: $(TOP)/stamps/equivalence_synth
	$(call run_logged,otemanu_det,equivalence_synth,$(otemanu_det_EQUIVALENCE_ENV) \
	    $(EQUIVALENCE) $(TOP_LEVEL) synth $(TOP)/1_synth.v "$(otemanu_det_RTL)")
	@touch $@

$(TOP)/stamps/equivalence_scan_stitch: $(TOP)/3_2_scan_stitch.odb $(otemanu_det_RTL) $(otemanu_det_TILE_LIB) \
        $(otemanu_det_SETTINGS) tools/equivalence.sh FORCE
	$(content_stamp)
$(TOP)/equivalence/scan_stitch.pass: $(TOP)/stamps/equivalence_scan_stitch
	$(call run_logged,otemanu_det,equivalence_scan_stitch,$(otemanu_det_EQUIVALENCE_ENV) \
	    $(EQUIVALENCE) $(TOP_LEVEL) scan_stitch $(TOP)/3_2_scan_stitch.v "$(otemanu_det_RTL)")
	@touch $@

.PHONY: otemanu_det-equivalence
otemanu_det-equivalence: $(TOP)/equivalence/synth.pass $(TOP)/equivalence/scan_stitch.pass

# Early sign-off on the placed DEF. Before the tile is routed, a
# TILE_VIEWS=DIR holding the tile's placement views stands in for its routed ones.
otemanu_det_SIGNOFF ?= signoff/$(TOP_LEVEL).toml

otemanu_det-early: $(TOP)/3_5_spares.odb $(if $(TILE_VIEWS),,det_tile-views) $(otemanu_det_SIGNOFF_VIEWS)
	$(SIGNOFF) run $(otemanu_det_SIGNOFF) $(if $(TILE_VIEWS),-D tile_views=$(TILE_VIEWS)) \
	    --early $(TOP)/3_5_spares.def --out $(BUILD)/signoff_early/$(TOP_LEVEL)

otemanu_det-clean:
	rm -rf $(TOP)/stamps $(TOP)/logs $(TOP)/reports $(TOP)/stages \
	    $(TOP)/*.odb $(TOP)/*.def $(TOP)/*.v $(TOP)/*.spef $(TOP)/*.png $(TOP)/scan_chains.txt $(TOP_FINAL)

# ------------------------------------------------------------------------------
# 900 MHz grade and low-power build
# ------------------------------------------------------------------------------

# Any level target of the grade or build by its level's name, such as
# det_tile_900-route or otemanu_det_lp-views
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=900
LP_MAKE    = $(MAKE) --no-print-directory GRADE=lp

det_tile_900-%:
	$(GRADE_MAKE) det_tile-$*

otemanu_det_900-%:
	$(GRADE_MAKE) otemanu_det-$*

det_tile_lp-%:
	$(LP_MAKE) det_tile-$*

otemanu_det_lp-%:
	$(LP_MAKE) otemanu_det-$*

# The derivative's top; its tile is det_tile_lp's, made by that level's rules
RF128_MAKE = $(MAKE) --no-print-directory GRADE=rf128

otemanu_det_rf128-%:
	$(RF128_MAKE) otemanu_det-$*

# Worst setup and hold of each path class of both levels, on the routed
# databases and the flow's extraction, in the functional mode: make
# class-timing for both grades, class-timing-level for one
CLASS_TIMING := $(BUILD)/class_timing

.PHONY: class-timing class-timing-level
class-timing:
	$(MAKE) --no-print-directory class-timing-level
	$(GRADE_MAKE) class-timing-level
	$(LP_MAKE) class-timing-level

class-timing-level: $(TILE)/6_1_eco.spef $(TOP)/6_1_eco.spef scripts/class_timing.tcl
	@mkdir -p $(CLASS_TIMING)
	$(call run_logged,det_tile,class_timing,DESIGN=$(TILE_LEVEL) BUILD_DIR=$(TILE) SDC_FILE=$(det_tile_SDC) \
	    REPORT_STAGE=6_1_eco TABLE=$(CLASS_TIMING)/$(TILE_LEVEL).txt $(LAYOUT) scripts/class_timing.tcl)
	$(call run_logged,otemanu_det,class_timing,$(otemanu_det_ENV) REPORT_STAGE=6_1_eco \
	    TABLE=$(CLASS_TIMING)/$(TOP_LEVEL).txt $(LAYOUT) scripts/class_timing.tcl)

# Power by unit and register group of each level, from its sign-off run
# (make det_tile-power-breakdown, otemanu_det_lp-power-breakdown and so on)
POWER_BREAKDOWN := $(BUILD)/power_breakdown

.PHONY: det_tile-power-breakdown otemanu_det-power-breakdown
det_tile-power-breakdown: scripts/power_breakdown.py
	@mkdir -p $(POWER_BREAKDOWN)
	python3 scripts/power_breakdown.py tile --signoff $(BUILD)/signoff/$(TILE_LEVEL) --netlist $(FINAL)/det_tile.v \
	    --run "$(TILE_LEVEL) as built" --output $(POWER_BREAKDOWN)/$(TILE_LEVEL).rst

otemanu_det-power-breakdown: scripts/power_breakdown.py
	@mkdir -p $(POWER_BREAKDOWN)
	python3 scripts/power_breakdown.py top --signoff $(BUILD)/signoff/$(TOP_LEVEL) --netlist $(TOP_FINAL)/otemanu_det.v \
	    --tile-report $(BUILD)/signoff/$(TILE_LEVEL)/report.json \
	    --run "$(TOP_LEVEL) as built" --output $(POWER_BREAKDOWN)/$(TOP_LEVEL).rst

# Port arcs of the low-power build's timing models against release 1.4's,
# for the integration notes, after make views
MODEL_CHANGES_CORNERS := ss ff shift_ss shift_ff

.PHONY: lp-model-changes
lp-model-changes: scripts/liberty_compare.py
	$(foreach corner,$(MODEL_CHANGES_CORNERS),python3 scripts/liberty_compare.py \
	    build/otemanu_det/eco_final/otemanu_det_$(corner).lib build/otemanu_det_lp/final/otemanu_det_$(corner).lib \
	    --name otemanu_det_lp-$(corner) && python3 scripts/liberty_compare.py build/det_tile/final/det_tile_$(corner).lib \
	    build/det_tile_lp/final/det_tile_$(corner).lib --name det_tile_lp-$(corner) &&) true

# The low-power build's column alignment against the released delay line,
# cycle for cycle from reset, by an unbounded proof; and the same proof on
# each seeded fault, which must fail
ALIGNMENT_PROOF  := $(BUILD)/proof/alignment
ALIGNMENT_FAULTS := short_line valid_pointer column7_staged sof_dropped column6_buffered pointer_unreset \
                    valid_unreset

.PHONY: check-alignment check-alignment-bad
check-alignment: $(LP_SOURCES)/sources.sha256
	@mkdir -p $(ALIGNMENT_PROOF)
	cd lp/proof && LP_SOURCES=$(abspath $(LP_SOURCES)) TMPDIR=/tmp sby -f -j 3 \
	    --prefix $(abspath $(ALIGNMENT_PROOF))/alignment_equivalence alignment_equivalence.sby equal equal_start reach

check-alignment-bad: $(LP_SOURCES)/sources.sha256
	@mkdir -p $(ALIGNMENT_PROOF)
	cd lp/proof && LP_SOURCES=$(abspath $(LP_SOURCES)) TMPDIR=/tmp sby -f -j 3 \
	    --prefix $(abspath $(ALIGNMENT_PROOF))/alignment_equivalence alignment_equivalence.sby $(ALIGNMENT_FAULTS)
	$(foreach fault,$(ALIGNMENT_FAULTS),grep -q "Assert failed in alignment_equivalence" \
	    $(ALIGNMENT_PROOF)/alignment_equivalence_$(fault)/logfile.txt && echo "$(fault): the proof fails, as it must" &&) true

# The derivative's traceback against release 1.6's, from a zero start with
# free inputs and resets, with its register files tied to the released
# banks by the memory map: an unbounded proof of every register file access
# and pointer word (check-traceback), bounded runs on damaged copies of the
# traceback (rf128/faults/NAME.patch), each of which must fail, and the
# comparison of the ports cycle for cycle, unbounded and bounded, which
# stays undecided after 30 minutes and so fails (check-traceback-ports)
TRACEBACK_PROOF  := $(BUILD)/proof/traceback
TRACEBACK_FAULTS := select_by_period merge_finish_direction word_select_by_period
TRACEBACK_BAD    := $(TRACEBACK_FAULTS) $(addprefix words_,$(TRACEBACK_FAULTS))
TRACEBACK_ENV     = LP_SOURCES=$(abspath $(LP_SOURCES)) RF128_SOURCES=$(abspath $(RF128_SOURCES)) \
                    FAULT_SOURCES=$(abspath $(TRACEBACK_PROOF))/faults TMPDIR=/tmp
TRACEBACK_SBY     = cd rf128/proof && $(TRACEBACK_ENV) sby -f --prefix $(abspath $(TRACEBACK_PROOF))/traceback_equivalence \
                    traceback_equivalence.sby

.PHONY: check-traceback check-traceback-ports check-traceback-bad
check-traceback: $(RF128_SOURCES)/sources.sha256
	@mkdir -p $(TRACEBACK_PROOF)
	$(TRACEBACK_SBY) -j 1 words

check-traceback-ports: $(RF128_SOURCES)/sources.sha256
	@mkdir -p $(TRACEBACK_PROOF)
	$(TRACEBACK_SBY) -j 2 equal bounded

$(TRACEBACK_PROOF)/faults/%/rtl/traceback.sv: $(RF128_SOURCES)/sources.sha256 rf128/faults/%.patch
	rm -rf $(TRACEBACK_PROOF)/faults/$*
	mkdir -p $(@D)
	cp $(RF128_SOURCES)/rtl/traceback.sv $@
	patch -p1 --no-backup-if-mismatch -s -d $(TRACEBACK_PROOF)/faults/$* -i $(abspath rf128/faults/$*.patch)

check-traceback-bad: $(foreach fault,$(TRACEBACK_FAULTS),$(TRACEBACK_PROOF)/faults/$(fault)/rtl/traceback.sv)
	$(TRACEBACK_SBY) -j 3 $(TRACEBACK_BAD)
	$(foreach task,$(TRACEBACK_BAD),grep -q "Assert failed in traceback_equivalence" \
	    $(TRACEBACK_PROOF)/traceback_equivalence_$(task)/logfile.txt && echo "$(task): the proof fails, as it must" &&) true

# Power of the routed tile on the workload's activity of each of the 16
# tile instances, by the sign-off's power check alone, and the block's power
# with every tile on its own activity, after the level's tile and block
# sign-off (make det_tile-power-columns, det_tile_lp-power-columns)
POWER_COLUMNS := $(BUILD)/power_columns
COLUMN_TILES  := $(addprefix u_tile_,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15)
COLUMN_JOBS   ?= 4

.PHONY: det_tile-power-columns
det_tile-power-columns: det_tile-views scripts/column_design.py scripts/power_columns.py
	@mkdir -p $(POWER_COLUMNS)
	$(foreach tile,$(COLUMN_TILES),python3 scripts/column_design.py designs/$(TILE_LEVEL).json $(tile) \
	    $(POWER_COLUMNS)/$(TILE_LEVEL)_$(tile).json &&) true
	printf '%s\n' $(COLUMN_TILES) | xargs -P $(COLUMN_JOBS) -I '{}' sh -c '$(SIGNOFF) run signoff/$(TILE_LEVEL).column.toml \
	    -D instance={} --only power --out $(POWER_COLUMNS)/$(TILE_LEVEL)_{} > $(POWER_COLUMNS)/$(TILE_LEVEL)_{}.log 2>&1'
	python3 scripts/power_columns.py $(TILE_LEVEL) $(POWER_COLUMNS) $(BUILD)/signoff/$(TILE_LEVEL)/report.json \
	    $(BUILD)/signoff/$(TOP_LEVEL)/report.json --run "$(TILE_LEVEL) and $(TOP_LEVEL) as built" > $(POWER_COLUMNS)/$(TILE_LEVEL).rst
	cat $(POWER_COLUMNS)/$(TILE_LEVEL).rst

# Power of the flat routed block on the workload, by tile instance: the
# routed netlists of both levels simulated together on the workload with a
# VCD of every net, then both levels' netlists with their typical
# parasitics in one session (scripts/flat_power.tcl). Each tile runs on its
# own activity with the top's wires on its outputs. A report beside the
# sign-off's power check, after make views (make otemanu_det-power-flat,
# otemanu_det_lp-power-flat). The VCD (about 4.5 GB) is deleted after use.
POWER_FLAT         := $(BUILD)/power_flat/$(TOP_LEVEL)
POWER_FLAT_SOURCES := $(if $(filter lp,$(GRADE)),$(LP_SOURCES),$(if $(GRADE),$(ECO_SOURCES),.))

.PHONY: otemanu_det-power-flat otemanu_det-power-flat-bad
otemanu_det-power-flat: det_tile-views otemanu_det-views $(otemanu_det_SIGNOFF_VIEWS) \
                        $(if $(GRADE),eco-sources) $(if $(filter lp,$(GRADE)),lp-sources) \
                        $(CHECK_DIR)/cells/flavour_cells.v scripts/flat_power.tcl
	@mkdir -p $(POWER_FLAT)
	$(call check_dump_sim,$(POWER_FLAT)/workload.vcd,$(POWER_FLAT_SOURCES)) --top otemanu_det_tb \
	    $(CHECK_CELL_MODELS) $(CHECK_DIR)/cells/flavour_cells.v $(TOP)/final/otemanu_det.v \
	    $(TILE)/final/det_tile.v $(CHECK_SRAM_MODEL) $(POWER_FLAT_SOURCES)/tb/otemanu_det_tb.sv \
	    +test=workload > $(POWER_FLAT)/bench.log 2>&1
	grep -E '^(test workload|BENCH)' $(POWER_FLAT)/bench.log && grep -q '^BENCH PASS' $(POWER_FLAT)/bench.log
	$(call check_run,check-flat-power-$(TOP_LEVEL),$(call power_flat_env,$(POWER_FLAT)/workload.vcd,otemanu_det_tb/dut) \
	    REPORT=$(POWER_FLAT)/power.tsv $(CHECK_LAYOUT) scripts/flat_power.tcl)
	rm -f $(POWER_FLAT)/workload.vcd

# $(call power_flat_env,VCD,SCOPE): the flat power report's inputs
power_flat_env = THREADS=$(CHECK_THREADS) TOP_NETLIST=$(TOP)/final/otemanu_det.v \
    TOP_SPEF=$(TOP)/final/otemanu_det_tt.spef TILE_NETLIST=$(TILE)/final/det_tile.v \
    TILE_SPEF=$(TILE)/final/det_tile_tt.spef MEMORY_LIB=$(otemanu_det_SIGNOFF_VIEWS) \
    SDC=constraints/$(TOP_LEVEL).func.sdc VCD=$(1) SCOPE=$(2)

# The report fails on activity read under a scope that is not the block's:
# a short test's VCD read under the testbench's scope, whose nets do not
# name the block's pins
otemanu_det-power-flat-bad: det_tile-views otemanu_det-views $(otemanu_det_SIGNOFF_VIEWS) \
                            $(if $(GRADE),eco-sources) $(if $(filter lp,$(GRADE)),lp-sources) \
                            $(CHECK_DIR)/cells/flavour_cells.v scripts/flat_power.tcl
	@mkdir -p $(CHECK_DIR)/bad
	$(call check_dump_sim,$(CHECK_DIR)/bad/workload.vcd,$(POWER_FLAT_SOURCES)) --top otemanu_det_tb \
	    $(CHECK_CELL_MODELS) $(CHECK_DIR)/cells/flavour_cells.v $(TOP)/final/otemanu_det.v \
	    $(TILE)/final/det_tile.v $(CHECK_SRAM_MODEL) $(POWER_FLAT_SOURCES)/tb/otemanu_det_tb.sv \
	    +test=config > $(CHECK_DIR)/bad/bench.log 2>&1
	$(call check_fails,$@,output pins have no activity from the VCD or the clock,\
	    env $(call power_flat_env,$(CHECK_DIR)/bad/workload.vcd,otemanu_det_tb) \
	    REPORT=$(CHECK_DIR)/bad/power.tsv $(CHECK_LAYOUT) scripts/flat_power.tcl)

# The project's checks on the routed views of the grade and the low-power
# build
.PHONY: checks-900 checks-lp
checks-900:
	$(GRADE_MAKE) -k checks CHECK_VIEWS=final

checks-lp:
	$(LP_MAKE) -k checks CHECK_VIEWS=final

.PHONY: checks-rf128
checks-rf128:
	$(RF128_MAKE) -k checks CHECK_VIEWS=final

# The derivative's register file checks in simulation: the bank map checker
# on every case of the testbench, the model alone, and the damaged copies
RF128_FUNCTION_CHECKS := check-rf128-map check-rf128-select-bad check-rf128-map-bad check-rf128-model check-rf128-model-bad

# ------------------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------------------

.PHONY: ci ci-function ci-flow signoff views

# Testbench, coverage and mutants at both levels, from the sources alone,
# the testbench on the changed block's patched sources, the lock and design
# of the grade's levels, and testbench, coverage and mutants of the
# low-power build's levels on its patched sources
ci-function: $(ALL_SIGNOFF_VIEWS) eco-sources lp-sources rf128-sources
	$(MAKE) --no-print-directory ci-function-runs
	$(MAKE) --no-print-directory ci-function-lp
	$(MAKE) --no-print-directory ci-function-rf128

.PHONY: ci-function-runs
ci-function-runs:
	$(SIGNOFF) run signoff/det_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/det_tile
	$(SIGNOFF) run signoff/otemanu_det.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/otemanu_det
	$(SIGNOFF) run signoff/otemanu_det_eco.toml --only lock,design,bench --out $(BUILD)/ci/otemanu_det_eco
	$(SIGNOFF) run signoff/det_tile_900.toml --only lock,design --out $(BUILD)/ci/det_tile_900
	$(SIGNOFF) run signoff/otemanu_det_900.toml --only lock,design --out $(BUILD)/ci/otemanu_det_900

# The low-power build's own RTL: testbench, coverage and mutants at both of
# its levels, in a make of its own beside the others; the derivative's the
# same way in one more
.PHONY: ci-function-lp ci-function-rf128
ci-function-lp:
	$(SIGNOFF) run signoff/det_tile_lp.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/det_tile_lp
	$(SIGNOFF) run signoff/otemanu_det_lp.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/otemanu_det_lp

ci-function-rf128:
	$(SIGNOFF) run signoff/otemanu_det_rf128.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/otemanu_det_rf128

# The tile through global placement with its checks, equivalence and early
# sign-off; the top synthesized on the tile's views, placed and checked early.
# The grade's tile likewise, and both grade levels checked early; the
# low-power build's the same way in a make of its own (ci-flow-lp).
ci-flow: det_tile-ci det_tile-early otemanu_det-ci checks-ci
	$(GRADE_MAKE) det_tile-ci det_tile-early otemanu_det-early

.PHONY: ci-flow-lp
ci-flow-lp:
	$(LP_MAKE) det_tile-ci det_tile-early otemanu_det-early
	$(RF128_MAKE) otemanu_det-equivalence otemanu_det-early

# The register files' views and the sources of the changed block, the
# low-power build and the derivative first, then the function checks, the
# low-power build's and the derivative's function checks, the flow, the
# low-power build's flow with the derivative's top, and the alignment and
# traceback proofs with the derivative's register file checks
# side by side in six makes, which share no target: the sign-off's runs
# write only under their own folders of build/ci, the proofs only under
# build/proof, the register file checks only in logs of their own, and the
# low-power build's stages take cores of their own
CI_LP_CPUS := det_tile_CPUS=0-3 otemanu_det_CPUS=0-3

ci: tools-present $(ALL_SIGNOFF_VIEWS) eco-sources lp-sources rf128-sources
	@mkdir -p $(BUILD)/ci
	@$(MAKE) --no-print-directory ci-function-runs > $(BUILD)/ci/function.log 2>&1 & function=$$!; \
	    $(MAKE) --no-print-directory ci-function-lp > $(BUILD)/ci/function_lp.log 2>&1 & function_lp=$$!; \
	    $(MAKE) --no-print-directory ci-function-rf128 > $(BUILD)/ci/function_rf128.log 2>&1 & function_rf128=$$!; \
	    $(MAKE) --no-print-directory ci-flow-lp $(CI_LP_CPUS) > $(BUILD)/ci/flow_lp.log 2>&1 & flow_lp=$$!; \
	    $(MAKE) --no-print-directory check-alignment check-alignment-bad check-traceback check-rf128-model check-rf128-model-bad \
	        check-rf128-select-bad > $(BUILD)/ci/proof.log 2>&1 & proof=$$!; \
	    $(MAKE) --no-print-directory ci-flow; flow_status=$$?; \
	    wait $$function; function_status=$$?; \
	    wait $$function_lp; function_lp_status=$$?; \
	    wait $$function_rf128; function_rf128_status=$$?; \
	    wait $$flow_lp; flow_lp_status=$$?; \
	    wait $$proof; proof_status=$$?; \
	    cat $(BUILD)/ci/function.log $(BUILD)/ci/function_lp.log $(BUILD)/ci/function_rf128.log $(BUILD)/ci/flow_lp.log \
	        $(BUILD)/ci/proof.log; \
	    echo "ci: function checks exit $$function_status, low-power function checks exit $$function_lp_status," \
	        "derivative function checks exit $$function_rf128_status, flow exit $$flow_status," \
	        "low-power flow and derivative exit $$flow_lp_status, proofs and register file checks exit $$proof_status"; \
	    exit $$(( function_status != 0 || function_lp_status != 0 || function_rf128_status != 0 || flow_status != 0 \
	              || flow_lp_status != 0 || proof_status != 0 ))

# Every level from a clean checkout to GDS, the sign-off of each, and the
# project's own checks on the routed views
signoff: det_tile-signoff otemanu_det-signoff otemanu_det-eco-signoff
	$(MAKE) -k checks check-eco-base check-eco-base-bad check-eco-def-bad CHECK_VIEWS=final
	$(MAKE) -k checks-eco
	$(GRADE_MAKE) det_tile-signoff otemanu_det-signoff
	$(MAKE) checks-900
	$(LP_MAKE) det_tile-signoff otemanu_det-signoff
	$(MAKE) -k checks-lp check-alignment check-alignment-bad
	$(RF128_MAKE) otemanu_det-signoff
	$(MAKE) -k checks-rf128 check-traceback check-traceback-bad $(RF128_FUNCTION_CHECKS)

# Hand-off views of every level, of the changed block and of the derivative: GDS, LEF,
# Liberty, netlist, SPEF, SDC and the scan chains
views: det_tile-views otemanu_det-views otemanu_det-eco-views
	$(GRADE_MAKE) det_tile-views otemanu_det-views
	$(LP_MAKE) det_tile-views otemanu_det-views
	$(RF128_MAKE) otemanu_det-views

# Four further draws of the sign-off's DRC windows, each in a folder of its
# own, after make views. The block's DRC checks 85 of its 425 windows of
# 10 um in one run, and the tile's every window. DRC_CONFIGURATIONS names
# the configurations drawn; by default the derivative's block, the one new
# layout of release 1.7.
DRC_SEEDS          := 1 2 3 4
DRC_CONFIGURATIONS ?= otemanu_det_rf128

.PHONY: drc-draws
drc-draws: views $(ALL_SIGNOFF_VIEWS) eco-sources lp-sources rf128-sources
	$(foreach seed,$(DRC_SEEDS),$(foreach level,$(DRC_CONFIGURATIONS),$(SIGNOFF) run signoff/$(level).toml \
	    --only drc --seed $(seed) --out $(BUILD)/drc_draws/$(level)_seed$(seed) &&)) true

# Spare clusters, and the changed block's used spares and routed nets,
# inside the windows of its sign-off DRC and of its further draws, after
# make signoff and make drc-draws
.PHONY: drc-windows
drc-windows: $(TOP)/$(ECO_STAGE).odb scripts/drc_windows.py
	$(KLAYOUT_PYTHON) scripts/drc_windows.py $(TOP)/$(ECO_STAGE).def $(BUILD)/signoff/otemanu_det_eco/drc \
	    $(wildcard $(BUILD)/drc_draws/otemanu_det_eco_seed*/drc) \
	    --used $$(cat $(TOP)/$(ECO_STAGE)_spares.txt) --nets $(TOP)/$(ECO_STAGE)_nets.txt

# The release bars of every level of both grades, of the low-power build and of the derivative,
# after make signoff and make views, with nothing left open
.PHONY: release
release: views $(ALL_SIGNOFF_VIEWS) eco-sources lp-sources rf128-sources
	$(SIGNOFF_FULL) run signoff/det_tile.toml --release --out $(BUILD)/release/det_tile
	$(SIGNOFF_FULL) run signoff/otemanu_det.toml --release --out $(BUILD)/release/otemanu_det
	$(SIGNOFF_FULL) run signoff/otemanu_det_eco.toml --release --out $(BUILD)/release/otemanu_det_eco
	$(SIGNOFF_FULL) run signoff/det_tile_900.toml --release --out $(BUILD)/release/det_tile_900
	$(SIGNOFF_FULL) run signoff/otemanu_det_900.toml --release --out $(BUILD)/release/otemanu_det_900
	$(SIGNOFF_FULL) run signoff/det_tile_lp.toml --release --out $(BUILD)/release/det_tile_lp
	$(SIGNOFF_FULL) run signoff/otemanu_det_lp.toml --release --out $(BUILD)/release/otemanu_det_lp
	$(SIGNOFF_FULL) run signoff/otemanu_det_rf128.toml --release --out $(BUILD)/release/otemanu_det_rf128
