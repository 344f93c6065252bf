# ==============================================================================
# checks.mk  project checks beside sign-off
# ==============================================================================

CHECK_DIR          := build/checks
CHECK_THREADS      ?= 3
CHECK_LAYOUT        = laypnr -exit -no_init -no_splash -threads $(CHECK_THREADS)
CHECK_SIM           = poppy sim -nospecify --timescale 1ns/1ps
CHECK_RTL_SIM       = poppy sim --timescale 1ns/1ps

# ------------------------------------------------------------------------------
# Views under check
# ------------------------------------------------------------------------------

# place: the placed and stitched databases of both levels, which CI builds
# final: the routed views that the hand-off is made from
CHECK_VIEWS        ?= place

CHECK_TILE         := build/det_tile
CHECK_TOP          := build/otemanu_det
CHECK_TILE_FINAL   ?= $(CHECK_TILE)/final
CHECK_TOP_FINAL    ?= $(CHECK_TOP)/final

CHECK_TILE_CHAINS  ?= $(CHECK_TILE)/scan_chains.txt
CHECK_TOP_CHAINS   ?= $(CHECK_TOP)/scan_chains.txt

# Last routed stage of each level, whose databases the final views come from
CHECK_TILE_ROUTED  ?= $(CHECK_TILE)/$(or $(det_tile_FINAL),6_1_eco).odb
CHECK_TOP_ROUTED   ?= $(CHECK_TOP)/$(or $(otemanu_det_FINAL),6_1_eco).odb

ifeq ($(CHECK_VIEWS),final)
CHECK_TILE_DB      ?= $(CHECK_TILE_ROUTED)
CHECK_TILE_NETLIST ?= $(CHECK_TILE_FINAL)/det_tile.v
CHECK_TILE_LEF     ?= $(CHECK_TILE_FINAL)/det_tile.lef
CHECK_TOP_DB       ?= $(CHECK_TOP_ROUTED)
CHECK_TOP_NETLIST  ?= $(CHECK_TOP_FINAL)/otemanu_det.v
CHECK_TILE_CLOCK   ?= $(CHECK_TILE_ROUTED)
CHECK_TILE_CLOCK_SPEF ?= $(CHECK_TILE_FINAL)/det_tile_ss.spef
CHECK_NETLIST_DEPS  = $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
else ifeq ($(CHECK_VIEWS),place)
CHECK_TILE_DB      ?= $(CHECK_TILE)/3_4_detail_place.odb
CHECK_TILE_NETLIST ?= $(CHECK_TILE)/3_4_detail_place.v
CHECK_TILE_LEF     ?= $(CHECK_TILE)/det_tile.lef
CHECK_TOP_DB       ?= $(CHECK_TOP)/3_4_detail_place.odb
CHECK_TOP_NETLIST  ?= $(CHECK_TOP)/3_4_detail_place.v
CHECK_TILE_CLOCK   ?= $(CHECK_TILE)/4_2_clock_repair.odb
CHECK_TILE_CLOCK_SPEF ?=
CHECK_NETLIST_DEPS  = $(CHECK_TILE_DB) $(CHECK_TOP_DB)
else
$(error CHECK_VIEWS is $(CHECK_VIEWS), not place or final)
endif

# Routed netlists and parasitics of each corner for flat timing, whatever
# CHECK_VIEWS says
CHECK_FLAT_TILE    ?= $(CHECK_TILE_FINAL)/det_tile.v
CHECK_FLAT_TOP     ?= $(CHECK_TOP_FINAL)/otemanu_det.v
check_tile_spef     = $(CHECK_TILE_FINAL)/det_tile_$(1).spef
check_top_spef      = $(CHECK_TOP_FINAL)/otemanu_det_$(1).spef
check_flat_inputs   = $(CHECK_FLAT_TOP) $(call check_top_spef,$(1)) $(CHECK_FLAT_TILE) $(call check_tile_spef,$(1))
check_flat_env      = THREADS=$(CHECK_THREADS) TOP_NETLIST=$(CHECK_FLAT_TOP) TOP_SPEF=$(call check_top_spef,$(1)) \
                      TILE_NETLIST=$(CHECK_FLAT_TILE) TILE_SPEF=$(call check_tile_spef,$(1))

CHECK_TOP_ENV       = TILE_LEF=$(CHECK_TILE_LEF) TILE_LIB=$(CHECK_TILE)/det_tile_ss.lib

# Kit cell models, read in place
CHECK_CELLS         = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELL_MODELS   = $(CHECK_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v $(CHECK_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                      $(CHECK_CELLS)/asap7sc7p5t_OA_RVT_TT_201020.v $(CHECK_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                      $(CHECK_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(CHECK_CELLS)/empty.v
CHECK_NETLIST_CELLS = $(CHECK_CELL_MODELS) $(CHECK_DIR)/cells/flavour_cells.v
CHECK_SRAM_MODEL   := tb/fakeregfile_64x64.sv
CHECK_TOP_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/otemanu_det.json"))["files"]))')

# $(call check_run,NAME,COMMAND): the command's figures on the terminal, the
# whole output in the log, and a failure for a non-zero exit
define check_run
	@mkdir -p $(CHECK_DIR)/logs
	@echo "$(1): running"
	@$(2) > $(CHECK_DIR)/logs/$(1).log 2>&1; status=$$?; \
	    grep -E '^(check-|scan chain|scan shift|reset: |ERROR|Error)' $(CHECK_DIR)/logs/$(1).log; \
	    if [ $$status -ne 0 ]; then \
	        grep -qE "FAIL|ERROR" $(CHECK_DIR)/logs/$(1).log || tail -5 $(CHECK_DIR)/logs/$(1).log; \
	        echo "$(1): FAIL, exit $$status, log $(CHECK_DIR)/logs/$(1).log"; exit 1; \
	    fi
endef

.PHONY: checks checks-ci \
        check-floorplan check-floorplan-det_tile check-floorplan-otemanu_det \
        check-slvt check-slvt-det_tile check-slvt-otemanu_det check-pins \
        check-scan check-scan-det_tile check-scan-otemanu_det \
        check-reset check-reset-rtl check-reset-synth check-reset-layout \
        check-latency check-latency-det_tile check-latency-otemanu_det \
        check-flat-timing check-tile-liberty

CHECKS_ALL = check-floorplan check-slvt check-pins check-scan check-reset check-latency check-flat-timing \
             check-tile-liberty
CHECKS_CI  = check-floorplan-det_tile check-slvt check-pins check-scan-det_tile check-reset-rtl

# Every check runs, and the target fails at the end if any of them failed
checks:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(CHECKS_ALL)

checks-ci:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(CHECKS_CI)

# ------------------------------------------------------------------------------
# Floorplan, pins and threshold flavours
# ------------------------------------------------------------------------------

check-floorplan: check-floorplan-det_tile check-floorplan-otemanu_det

check-floorplan-det_tile: $(CHECK_TILE_DB) flow/det_tile/settings.tcl
	$(call check_run,$@,DATABASE=$(CHECK_TILE_DB) SETTINGS=flow/det_tile/settings.tcl \
	    $(CHECK_LAYOUT) scripts/floorplan_det_tile.tcl)

check-floorplan-otemanu_det: $(CHECK_TOP_DB) flow/otemanu_det/settings.tcl
	$(call check_run,$@,DATABASE=$(CHECK_TOP_DB) SETTINGS=flow/otemanu_det/settings.tcl $(CHECK_TOP_ENV) \
	    $(CHECK_LAYOUT) scripts/floorplan_otemanu_det.tcl)

check-slvt: check-slvt-det_tile check-slvt-otemanu_det

check-slvt-det_tile: $(CHECK_TILE_DB)
	$(call check_run,$@,LEVEL=det_tile DATABASE=$(CHECK_TILE_DB) $(CHECK_LAYOUT) scripts/slvt_share.tcl)

check-slvt-otemanu_det: $(CHECK_TOP_DB)
	$(call check_run,$@,LEVEL=otemanu_det DATABASE=$(CHECK_TOP_DB) $(CHECK_LAYOUT) scripts/slvt_share.tcl)

check-pins: $(CHECK_TILE_LEF)
	$(call check_run,$@,python3 scripts/pin_match.py $(CHECK_TILE_LEF) det_tile)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

$(CHECK_DIR)/cells/flavour_cells.v: scripts/scan_setup.py
	@mkdir -p $(@D)
	python3 scripts/scan_setup.py --models $(CHECK_CELL_MODELS) --out $(@D)

check-scan: check-scan-det_tile check-scan-otemanu_det

check-scan-det_tile: $(CHECK_NETLIST_DEPS) $(CHECK_DIR)/cells/flavour_cells.v
	@mkdir -p $(CHECK_DIR)/$@
	python3 scripts/scan_setup.py --level det_tile --tile-netlist $(CHECK_TILE_NETLIST) \
	    --tile-chains $(CHECK_TILE_CHAINS) --out $(CHECK_DIR)/$@
	$(call check_run,$@,$(CHECK_SIM) --top det_tile_scan_tb +incdir+$(CHECK_DIR)/$@ \
	    $(CHECK_NETLIST_CELLS) $(CHECK_TILE_NETLIST) tests/scan/scan_shifter.sv tests/scan/det_tile_scan_tb.sv)

check-scan-otemanu_det: $(CHECK_NETLIST_DEPS) $(CHECK_DIR)/cells/flavour_cells.v
	@mkdir -p $(CHECK_DIR)/$@
	python3 scripts/scan_setup.py --level otemanu_det --tile-netlist $(CHECK_TILE_NETLIST) \
	    --tile-chains $(CHECK_TILE_CHAINS) --top-netlist $(CHECK_TOP_NETLIST) --top-chains $(CHECK_TOP_CHAINS) \
	    --out $(CHECK_DIR)/$@
	$(call check_run,$@,$(CHECK_SIM) --top otemanu_det_scan_tb +incdir+$(CHECK_DIR)/$@ \
	    $(CHECK_NETLIST_CELLS) $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_SRAM_MODEL) \
	    tests/scan/scan_shifter.sv tests/scan/otemanu_det_scan_tb.sv)

# ------------------------------------------------------------------------------
# Reset from an unknown state
# ------------------------------------------------------------------------------

check-reset: check-reset-rtl check-reset-synth check-reset-layout

check-reset-rtl:
	$(call check_run,$@,$(CHECK_RTL_SIM) --top reset_tb $(CHECK_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    $(CHECK_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(CHECK_TOP_RTL) $(CHECK_SRAM_MODEL) tests/reset/reset_tb.sv)

check-reset-synth: $(CHECK_TILE)/1_synth.v $(CHECK_TOP)/1_synth.v $(CHECK_DIR)/cells/flavour_cells.v
	$(call check_run,$@,$(CHECK_SIM) --top reset_tb $(CHECK_NETLIST_CELLS) \
	    $(CHECK_TOP)/1_synth.v $(CHECK_TILE)/1_synth.v $(CHECK_SRAM_MODEL) tests/reset/reset_tb.sv)

# The scan outputs are driven by the chains' last flops from stitching on
check-reset-layout: $(CHECK_NETLIST_DEPS) $(CHECK_DIR)/cells/flavour_cells.v
	$(call check_run,$@,$(CHECK_SIM) --top reset_tb $(CHECK_NETLIST_CELLS) \
	    $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_SRAM_MODEL) tests/reset/reset_tb.sv)

# ------------------------------------------------------------------------------
# Clock latency and flat timing
# ------------------------------------------------------------------------------

check-latency: check-latency-det_tile check-latency-otemanu_det

check-latency-det_tile: $(CHECK_TILE_CLOCK)
	$(call check_run,$@,LEVEL=det_tile THREADS=$(CHECK_THREADS) DATABASE=$(CHECK_TILE_CLOCK) \
	    SPEF=$(CHECK_TILE_CLOCK_SPEF) SDC=constraints/det_tile.func.sdc $(CHECK_LAYOUT) scripts/clock_latency.tcl)

check-latency-otemanu_det: $(call check_flat_inputs,ss)
	$(call check_run,$@,LEVEL=otemanu_det $(call check_flat_env,ss) SDC=constraints/otemanu_det.func.sdc \
	    $(CHECK_LAYOUT) scripts/clock_latency.tcl)

CHECK_FLAT_RUNS = func-ss func-ff shift-ss shift-ff
check_corner    = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

check-flat-timing: $(addprefix $(CHECK_DIR)/flat_timing/,$(addsuffix .pass,$(CHECK_FLAT_RUNS)))

# $(call check_flat_rule,MODE,CORNER): each mode and corner in a session of
# its own, setup at the slow corner only
define check_flat_rule
$(CHECK_DIR)/flat_timing/$(1)-$(2).pass: $(call check_flat_inputs,$(2)) FORCE
	@rm -f $$@
	$$(call check_run,check-flat-timing-$(1)-$(2),MODE=$(1) CORNER=$(call check_corner,$(2)) \
	    $$(call check_flat_env,$(2)) SDC=constraints/otemanu_det.$(1).sdc \
	    REPORT=$(CHECK_DIR)/flat_timing/$(1)-$(2).txt $$(CHECK_LAYOUT) scripts/flat_timing.tcl)
	@touch $$@
endef

$(foreach run,$(CHECK_FLAT_RUNS),$(eval $(call check_flat_rule,$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run))))))

# ------------------------------------------------------------------------------
# Tile timing models
# ------------------------------------------------------------------------------

CHECK_CORNERS = ss tt ff

check-tile-liberty: $(addprefix $(CHECK_DIR)/tile_liberty/,$(addsuffix .pass,$(CHECK_CORNERS)))

# $(call check_liberty_rule,CORNER): the routed tile first, then its model
# at the same corner, each in a session of its own
define check_liberty_rule
$(CHECK_DIR)/tile_liberty/$(1).pass: $(CHECK_FLAT_TILE) $(call check_tile_spef,$(1)) \
        $(CHECK_TILE_FINAL)/det_tile_$(1).lib FORCE
	@rm -f $$@
	$$(call check_run,check-tile-liberty-$(1)-netlist,VIEW=netlist CORNER=$(call check_corner,$(1)) \
	    THREADS=$$(CHECK_THREADS) CLOCK=propagated NETLIST=$(CHECK_FLAT_TILE) SPEF=$(call check_tile_spef,$(1)) \
	    SDC=constraints/det_tile.func.sdc TABLE=$(CHECK_DIR)/tile_liberty/$(1).txt \
	    $$(CHECK_LAYOUT) scripts/tile_liberty.tcl)
	$$(call check_run,check-tile-liberty-$(1)-model,VIEW=model CORNER=$(call check_corner,$(1)) \
	    THREADS=$$(CHECK_THREADS) CLOCK=propagated MODEL=$(CHECK_TILE_FINAL)/det_tile_$(1).lib \
	    PORTS_FROM=$(CHECK_FLAT_TILE) WRAPPER=$(CHECK_DIR)/tile_liberty/det_tile_model.v \
	    SDC=constraints/det_tile.func.sdc TABLE=$(CHECK_DIR)/tile_liberty/$(1).txt \
	    $$(CHECK_LAYOUT) scripts/tile_liberty.tcl)
	@touch $$@
endef

$(foreach corner,$(CHECK_CORNERS),$(eval $(call check_liberty_rule,$(corner))))
