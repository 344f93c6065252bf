# ==============================================================================
# otemanu_det.mk  Top level stages, synthesis to detailed placement
# ==============================================================================

TOP_DESIGN      := otemanu_det
TOP_BUILD       := build/$(TOP_DESIGN)
TOP_FLOW        := flow/$(TOP_DESIGN)
TOP_THREADS     ?= 4
TOP_CPUS        ?= 0-3
TOP_SDC         ?= constraints/$(TOP_DESIGN).func.sdc
TOP_NETLIST     ?= $(TOP_BUILD)/1_synth.v

# Tile views from the tile's own build. Synthesis takes the tile as a
# Liberty cell, so the top netlist keeps it as a hardened block.
TILE_LEF        ?= build/det_tile/det_tile.lef
TILE_LIB        ?= $(wildcard build/det_tile/det_tile_ss.lib)

# Top RTL without the tile, which stays a hardened block
TOP_RTL_FILES   ?= $(filter-out $(TILE_RTL_FILES),$(wildcard rtl/*.sv))
TILE_RTL_FILES  ?= $(wildcard rtl/det_tile*.sv)

TOP_ENV = DESIGN=$(TOP_DESIGN) BUILD_DIR=$(TOP_BUILD) THREADS=$(TOP_THREADS) \
          SDC_FILE=$(TOP_SDC) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) NETLIST=$(TOP_NETLIST)

TOP_PNR = cd $(CURDIR) && $(TOP_ENV) taskset -c $(TOP_CPUS) \
          laypnr -no_splash -exit -threads $(TOP_THREADS)

.PHONY: top-synth top-floorplan top-pins top-pdn top-place-global top-place-detail \
        top-place top-report top-ir top-image top-clean

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(TOP_BUILD)/1_synth.v: $(TOP_RTL_FILES) $(TILE_LIB) $(TOP_SDC) $(TOP_FLOW)/settings.tcl tools/synthesize.tcl
	mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	cd $(CURDIR) && $(TOP_ENV) RESULT_DIR=$(TOP_BUILD) REPORT_DIR=$(TOP_BUILD)/reports \
	    RTL_FILES="$(TOP_RTL_FILES)" taskset -c $(TOP_CPUS) \
	    gatesyn tools/synthesize.tcl > $(TOP_BUILD)/logs/1_synth.log 2>&1

top-synth: $(TOP_BUILD)/1_synth.v

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_NETLIST) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/settings.tcl $(TILE_LEF)
	mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	$(TOP_PNR) -log $(TOP_BUILD)/logs/2_1_floorplan.log $(TOP_FLOW)/floorplan.tcl > /dev/null

$(TOP_BUILD)/2_2_pins.odb: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_FLOW)/pins.tcl
	$(TOP_PNR) -log $(TOP_BUILD)/logs/2_2_pins.log $(TOP_FLOW)/pins.tcl > /dev/null

$(TOP_BUILD)/2_3_pdn.odb: $(TOP_BUILD)/2_2_pins.odb $(TOP_FLOW)/pdn.tcl
	$(TOP_PNR) -log $(TOP_BUILD)/logs/2_3_pdn.log $(TOP_FLOW)/pdn.tcl > /dev/null

$(TOP_BUILD)/3_1_place_global.odb: $(TOP_BUILD)/2_3_pdn.odb $(TOP_FLOW)/place_global.tcl
	$(TOP_PNR) -log $(TOP_BUILD)/logs/3_1_place_global.log $(TOP_FLOW)/place_global.tcl > /dev/null

$(TOP_BUILD)/3_2_place_detail.odb: $(TOP_BUILD)/3_1_place_global.odb $(TOP_FLOW)/place_detail.tcl
	$(TOP_PNR) -log $(TOP_BUILD)/logs/3_2_place_detail.log $(TOP_FLOW)/place_detail.tcl > /dev/null

top-floorplan:     $(TOP_BUILD)/2_1_floorplan.odb
top-pins:          $(TOP_BUILD)/2_2_pins.odb
top-pdn:           $(TOP_BUILD)/2_3_pdn.odb
top-place-global:  $(TOP_BUILD)/3_1_place_global.odb
top-place-detail:  $(TOP_BUILD)/3_2_place_detail.odb
top-place:         top-place-detail

# ------------------------------------------------------------------------------
# Reports and picture
# ------------------------------------------------------------------------------

top-report: $(TOP_BUILD)/3_2_place_detail.odb $(TOP_FLOW)/report.tcl
	$(TOP_PNR) -log $(TOP_BUILD)/logs/3_3_report.log $(TOP_FLOW)/report.tcl > /dev/null

top-ir: $(TOP_BUILD)/3_2_place_detail.odb $(TOP_FLOW)/ir.tcl
	$(TOP_PNR) -log $(TOP_BUILD)/logs/3_4_ir.log $(TOP_FLOW)/ir.tcl > /dev/null

top-image: $(TOP_BUILD)/3_2_place_detail.odb $(TOP_FLOW)/image.tcl
	cd $(CURDIR) && $(TOP_ENV) QT_QPA_PLATFORM=offscreen taskset -c $(TOP_CPUS) \
	    openroad -no_splash -exit -threads $(TOP_THREADS) $(TOP_FLOW)/image.tcl \
	    > $(TOP_BUILD)/logs/image.log 2>&1

top-clean:
	rm -rf $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def $(TOP_BUILD)/reports $(TOP_BUILD)/logs
