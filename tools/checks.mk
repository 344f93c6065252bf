# ==============================================================================
# checks.mk  project checks beside sign-off
# ==============================================================================

# A speed grade's checks (GRADE, TILE_LEVEL and TOP_LEVEL of the Makefile)
# run in a folder of their own on that grade's build folders
CHECK_GRADE        := $(if $(GRADE),_$(GRADE))
CHECK_DIR          := build/checks$(CHECK_GRADE)
CHECK_THREADS      ?= 3
CHECK_LAYOUT        = laypnr -exit -no_init -no_splash -threads $(CHECK_THREADS)
CHECK_SIM           = poppy sim -nospecify --timescale 1ns/1ps
CHECK_RTL_SIM       = poppy sim --timescale 1ns/1ps

# $(call check_dump_sim,VCD,CASE_DIR): the simulator on netlists, on one
# thread so that a run repeats exactly, with the test cases of CASE_DIR and a
# VCD of every net (make otemanu_det-power-flat)
check_dump_sim      = $(CHECK_SIM) --threads 1 -vcd $(1) '+define+CASE_DIR="$(2)/tests/cases/"'

# ------------------------------------------------------------------------------
# Views under check
# ------------------------------------------------------------------------------

# place: the placed and stitched databases of both levels with their spare
# cells, which CI builds
# final: the routed views that the hand-off is made from
CHECK_VIEWS        ?= place

CHECK_TILE         := build/$(TILE_LEVEL)
CHECK_TOP          := build/$(TOP_LEVEL)
CHECK_TILE_FINAL   ?= $(CHECK_TILE)/final
CHECK_TOP_FINAL    ?= $(CHECK_TOP)/final

CHECK_TILE_CHAINS  ?= $(CHECK_TILE)/scan_chains.txt
CHECK_TOP_CHAINS   ?= $(CHECK_TOP)/scan_chains.txt

# A metal-only change: its name in the spare plan and its synthesized RTL
CHECK_CHANGE       ?=
CHECK_TOP_SYNTH    ?= $(CHECK_TOP)/1_synth.v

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
CHECK_TILE_DB      ?= $(CHECK_TILE)/3_5_spares.odb
CHECK_TILE_NETLIST ?= $(CHECK_TILE)/3_5_spares.v
CHECK_TILE_LEF     ?= $(CHECK_TILE)/det_tile.lef
CHECK_TOP_DB       ?= $(CHECK_TOP)/3_5_spares.odb
CHECK_TOP_NETLIST  ?= $(CHECK_TOP)/3_5_spares.v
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
CHECK_SRAM_MODEL   := tb/$(SRAM_MASTER).sv
CHECK_TOP_RTL       = $(shell python3 scripts/design_files.py designs/$(TOP_LEVEL).json)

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

# $(call check_fails,NAME,PATTERN,COMMAND): a check run on a damaged copy,
# which passes only when the check fails and its log names the damage
define check_fails
	@mkdir -p $(CHECK_DIR)/logs
	@echo "$(1): running on a damaged copy"
	@$(3) > $(CHECK_DIR)/logs/$(1).log 2>&1; status=$$?; \
	    grep -E '^(check-|bad-input)' $(CHECK_DIR)/logs/$(1).log; \
	    if [ $$status -eq 0 ]; then \
	        echo "$(1): FAIL, the check passed the damaged copy, log $(CHECK_DIR)/logs/$(1).log"; exit 1; \
	    fi; \
	    if ! grep -qE '$(2)' $(CHECK_DIR)/logs/$(1).log; then \
	        echo "$(1): FAIL, the check failed without naming the damage, log $(CHECK_DIR)/logs/$(1).log"; exit 1; \
	    fi; \
	    echo "$(1): PASS, the check failed on the damaged copy"
endef

.PHONY: checks checks-ci \
        check-floorplan check-floorplan-det_tile check-floorplan-otemanu_det \
        check-slvt check-slvt-det_tile check-slvt-otemanu_det check-pins \
        check-scan check-scan-det_tile check-scan-otemanu_det \
        check-reset check-reset-rtl check-reset-synth check-reset-layout \
        check-latency check-latency-det_tile check-latency-otemanu_det \
        check-flat-timing check-tile-liberty check-block-liberty check-sdc \
        check-pins-bad check-sdc-bad check-tile-liberty-bad check-block-liberty-bad \
        check-tile-liberty-shift-bad check-block-liberty-shift-bad \
        check-outline check-outline-det_tile check-outline-otemanu_det check-outline-bad \
        check-sdc-endpoints check-sdc-endpoints-bad \
        check-spares check-spares-det_tile check-spares-otemanu_det \
        check-spares-bad check-spares-bad-det_tile check-spares-bad-otemanu_det check-spares-change-bad \
        check-scan-change-bad check-clear-on-base-bad \
        check-grade-lef check-grade-lef-det_tile check-grade-lef-otemanu_det check-grade-lef-bad

CHECKS_ALL = check-floorplan check-slvt check-pins check-scan check-reset check-latency check-flat-timing \
             check-tile-liberty check-block-liberty check-sdc \
             check-pins-bad check-sdc-bad check-tile-liberty-bad check-block-liberty-bad \
             check-tile-liberty-shift-bad check-block-liberty-shift-bad \
             check-outline check-outline-bad check-sdc-endpoints check-sdc-endpoints-bad \
             check-spares check-spares-bad \
             $(if $(GRADE),check-grade-lef check-grade-lef-bad,check-spares-change-bad check-clear-on-base-bad)
CHECKS_CI  = check-floorplan-det_tile check-slvt check-pins check-pins-bad check-scan-det_tile check-reset-rtl \
             check-spares check-spares-bad $(if $(GRADE),,check-clear-on-base-bad)

# Every check runs, and the target fails at the end if any of them failed
checks:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(CHECKS_ALL)

checks-ci:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(CHECKS_CI)

# ------------------------------------------------------------------------------
# Floorplan, pins and threshold flavours
# ------------------------------------------------------------------------------

check-floorplan: check-floorplan-det_tile check-floorplan-otemanu_det

check-floorplan-det_tile: $(CHECK_TILE_DB) flow/$(TILE_LEVEL)/settings.tcl
	$(call check_run,$@,DATABASE=$(CHECK_TILE_DB) SETTINGS=flow/$(TILE_LEVEL)/settings.tcl \
	    $(CHECK_LAYOUT) scripts/floorplan_det_tile.tcl)

check-floorplan-otemanu_det: $(CHECK_TOP_DB) flow/$(TOP_LEVEL)/settings.tcl
	$(call check_run,$@,DATABASE=$(CHECK_TOP_DB) SETTINGS=flow/$(TOP_LEVEL)/settings.tcl $(CHECK_TOP_ENV) \
	    CHANGE=$(CHECK_CHANGE) $(CHECK_LAYOUT) scripts/floorplan_otemanu_det.tcl)

check-slvt: check-slvt-det_tile check-slvt-otemanu_det

check-slvt-det_tile: $(CHECK_TILE_DB)
	$(call check_run,$@,LEVEL=det_tile DATABASE=$(CHECK_TILE_DB) $(CHECK_LAYOUT) scripts/slvt_share.tcl)

check-slvt-otemanu_det: $(CHECK_TOP_DB)
	$(call check_run,$@,LEVEL=otemanu_det DATABASE=$(CHECK_TOP_DB) $(CHECK_LAYOUT) scripts/slvt_share.tcl)

# The routed tile's abstract, whatever CHECK_VIEWS says, since the top is
# built on it
CHECK_PINS_LEF ?= $(CHECK_TILE_FINAL)/det_tile.lef

check-pins: $(CHECK_PINS_LEF)
	$(call check_run,$@,python3 scripts/pin_match.py $(CHECK_PINS_LEF) det_tile)

# The same abstract with one west pin a track higher
check-pins-bad: $(CHECK_PINS_LEF)
	@mkdir -p $(CHECK_DIR)/bad
	python3 scripts/bad_input.py move-pin $(CHECK_PINS_LEF) $(CHECK_DIR)/bad/det_tile.lef \
	    --pin 'smp_in_data[3]' --tech $(call platform_value,tech_lef)
	$(call check_fails,$@,^check-pins: smp_in_data\[3\] .* against smp_out_data\[3\],\
	    python3 scripts/pin_match.py $(CHECK_DIR)/bad/det_tile.lef det_tile)

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

check-spares: check-spares-det_tile check-spares-otemanu_det

check-spares-det_tile: $(CHECK_TILE_DB)
	$(call check_run,$@,LEVEL=det_tile DATABASE=$(CHECK_TILE_DB) $(CHECK_LAYOUT) scripts/spare_check.tcl)

check-spares-otemanu_det: $(CHECK_TOP_DB)
	$(call check_run,$@,LEVEL=otemanu_det DATABASE=$(CHECK_TOP_DB) CHANGE=$(CHECK_CHANGE) \
	    $(CHECK_LAYOUT) scripts/spare_check.tcl)

# The release 1.4 change's spares held to its list on the base, where they
# are still tied
check-spares-change-bad: $(CHECK_TOP)/6_1_eco.odb
	$(call check_fails,$@,FAULT: spare_port_SDFHx1_1/D of a used spare is on net spare_port_tie_net_0,\
	    LEVEL=otemanu_det DATABASE=$(CHECK_TOP)/6_1_eco.odb CHANGE=release_1_4 $(CHECK_LAYOUT) scripts/spare_check.tcl)

check-spares-bad: check-spares-bad-det_tile check-spares-bad-otemanu_det

# $(call check_spares_bad_run,LEVEL,DAMAGE): the check on one damaged copy
check_spares_bad_run = LEVEL=$(1) DATABASE=$(CHECK_DIR)/bad/$(1)_spares_$(2).odb CHANGE=$(CHECK_CHANGE) \
                       $(CHECK_LAYOUT) scripts/spare_check.tcl

# $(call check_spares_bad,LEVEL,DATABASE,CLUSTER,UNIT,MOVE,MOVED_FAULT):
# copies of a level's placed database, each with one damage to one cluster:
# a gate input opened, a gate output on a functional net, a spare output
# driving another spare, a flop clock tied, a tie-high cell, an SLVT gate,
# the cluster moved by MOVE um, the unit's registers renamed, a gate removed
# and the whole cluster removed
define check_spares_bad
check-spares-bad-$(1): $(2)
	@mkdir -p $(CHECK_DIR)/bad $(CHECK_DIR)/logs
	@LEVEL=$(1) DATABASE=$(2) CLUSTER=$(3) UNIT='$(4)' MOVE='$(5)' OUT=$(CHECK_DIR)/bad \
	    $$(CHECK_LAYOUT) scripts/spare_damage.tcl > $(CHECK_DIR)/logs/$$@-damage.log 2>&1; status=$$$$?; \
	    grep '^bad-input' $(CHECK_DIR)/logs/$$@-damage.log; \
	    if [ $$$$status -ne 0 ]; then echo "$$@: FAIL, no damaged copies, log $(CHECK_DIR)/logs/$$@-damage.log"; exit 1; fi
	$$(call check_fails,$$@-open_input,FAULT: spare_$(3)_AO32x1_0/B2 is open,\
	    $$(call check_spares_bad_run,$(1),open_input))
	$$(call check_fails,$$@-functional_output,FAULT: spare_$(3)_INVx1_0/Y drives net,\
	    $$(call check_spares_bad_run,$(1),functional_output))
	$$(call check_fails,$$@-spare_output,FAULT: spare_$(3)_BUFx2_0/Y drives net spare_$(3)_damage_net,\
	    $$(call check_spares_bad_run,$(1),spare_output))
	$$(call check_fails,$$@-clock_tied,FAULT: spare_$(3)_SDFHx1_0/CLK is on net spare_$(3)_tie_net_1.*not by the clock,\
	    $$(call check_spares_bad_run,$(1),clock_tied))
	$$(call check_fails,$$@-tie_high,FAULT: spare_$(3)_NOR2x1_0/A .*not by a tie-low cell,\
	    $$(call check_spares_bad_run,$(1),tie_high))
	$$(call check_fails,$$@-flavour,FAULT: spare_$(3)_INVx1_1 is INVx1_ASAP7_75t_SL,\
	    $$(call check_spares_bad_run,$(1),flavour))
	$$(call check_fails,$$@-moved,FAULT: [0-9]+ cells of cluster $(3) lie $(6),\
	    $$(call check_spares_bad_run,$(1),moved))
	$$(call check_fails,$$@-registers_renamed,FAIL: no register of cluster $(3) matches,\
	    $$(call check_spares_bad_run,$(1),registers_renamed))
	$$(call check_fails,$$@-removed,FAULT: cluster $(3) holds [0-9]+ NAND2x1.*missing spare_$(3)_NAND2x1_1,\
	    $$(call check_spares_bad_run,$(1),removed))
	$$(call check_fails,$$@-cluster_removed,FAULT: cluster $(3) has no spare cells,\
	    $$(call check_spares_bad_run,$(1),cluster_removed))
endef

# The tile's configuration cluster moves east, out of the core and the unit
# area alike. The top's middle ACS cluster moves 15 um east along the spine,
# where it stays inside its third's box but out of reach of its point.
$(eval $(call check_spares_bad,det_tile,$(CHECK_TILE_DB),configuration,u_configuration.*,30 0,outside the unit area))
$(eval $(call check_spares_bad,otemanu_det,$(CHECK_TOP_DB),acs_middle,u_acs_array.*,15 0,more than 8.0 um from its point))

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

# The changed block's netlist shifted with the base's chain description, in
# which chain 17 is one flop short and of the other polarity
check-scan-change-bad: $(CHECK_NETLIST_DEPS) $(CHECK_DIR)/cells/flavour_cells.v
	@mkdir -p $(CHECK_DIR)/$@
	python3 scripts/scan_setup.py --level otemanu_det --tile-netlist $(CHECK_TILE_NETLIST) \
	    --tile-chains $(CHECK_TILE_CHAINS) --top-netlist $(CHECK_TOP_NETLIST) --top-chains $(CHECK_TOP)/scan_chains.txt \
	    --out $(CHECK_DIR)/$@
	$(call check_fails,$@,scan chain 17: length 1019.* mismatches [1-9],$(CHECK_SIM) --top otemanu_det_scan_tb \
	    +incdir+$(CHECK_DIR)/$@ $(CHECK_NETLIST_CELLS) $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_SRAM_MODEL) \
	    tests/scan/scan_shifter.sv tests/scan/otemanu_det_scan_tb.sv)

# ------------------------------------------------------------------------------
# Test of the change on the base
# ------------------------------------------------------------------------------

# The case clear of the patched tests run on the RTL of release 1.3, which
# loses the refusal of a word in W-2 at the command in cycle 56. The
# simulator's exit status does not follow the bench, so its last line does.
CHECK_ECO_SOURCES ?= build/eco
CHECK_BENCH_CELLS  = $(CHECK_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

check-clear-on-base-bad: $(CHECK_ECO_SOURCES)/sources.sha256
	$(call check_fails,$@,MISMATCH cycle 58 err_protocol expected 1 got 0,$(CHECK_RTL_SIM) --top otemanu_det_tb \
	    '+define+CASE_DIR="$(CHECK_ECO_SOURCES)/tests/cases/"' $(CHECK_BENCH_CELLS) \
	    $(shell python3 scripts/design_files.py designs/otemanu_det.json) $(CHECK_SRAM_MODEL) \
	    $(CHECK_ECO_SOURCES)/tb/otemanu_det_tb.sv +test=clear 2>&1 | awk '{ print } /^BENCH PASS/ { pass = 1 } END { exit !pass }')

# ------------------------------------------------------------------------------
# Reset from an unknown state
# ------------------------------------------------------------------------------

check-reset: check-reset-rtl check-reset-synth check-reset-layout

check-reset-rtl:
	$(call check_run,$@,$(CHECK_RTL_SIM) --top reset_tb $(CHECK_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    $(CHECK_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(CHECK_TOP_RTL) $(CHECK_SRAM_MODEL) tests/reset/reset_tb.sv)

check-reset-synth: $(CHECK_TILE)/1_synth.v $(CHECK_TOP_SYNTH) $(CHECK_DIR)/cells/flavour_cells.v
	$(call check_run,$@,$(CHECK_SIM) --top reset_tb $(CHECK_NETLIST_CELLS) \
	    $(CHECK_TOP_SYNTH) $(CHECK_TILE)/1_synth.v $(CHECK_SRAM_MODEL) tests/reset/reset_tb.sv)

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
	    SPEF=$(CHECK_TILE_CLOCK_SPEF) SDC=constraints/$(TILE_LEVEL).func.sdc $(CHECK_LAYOUT) scripts/clock_latency.tcl)

check-latency-otemanu_det: $(call check_flat_inputs,ss)
	$(call check_run,$@,LEVEL=otemanu_det $(call check_flat_env,ss) SDC=constraints/$(TOP_LEVEL).func.sdc \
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
	    $$(call check_flat_env,$(2)) SDC=constraints/$(TOP_LEVEL).$(1).sdc \
	    REPORT=$(CHECK_DIR)/flat_timing/$(1)-$(2).txt $$(CHECK_LAYOUT) scripts/flat_timing.tcl)
	@touch $$@
endef

$(foreach run,$(CHECK_FLAT_RUNS),$(eval $(call check_flat_rule,$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run))))))

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

CHECK_CORNERS = ss tt ff
CHECK_MODES   = func shift

# $(call check_model_sdc,LEVEL,MODE): the constraints that the mode's models
# are written from
check_model_sdc = constraints/$(if $(filter det_tile,$(1)),$(TILE_LEVEL),$(TOP_LEVEL)).$(2).sdc

# $(call check_model,LEVEL,FINAL,MODE,CORNER): the functional models are
# named by their corner alone
check_model = $(2)/$(1)_$(if $(filter shift,$(3)),shift_)$(4).lib

check_mode_corners = $(foreach mode,$(CHECK_MODES),$(addprefix $(mode)-,$(CHECK_CORNERS)))

check-tile-liberty:  $(addprefix $(CHECK_DIR)/tile_liberty/,$(addsuffix .pass,$(check_mode_corners)))
check-block-liberty: $(addprefix $(CHECK_DIR)/block_liberty/,$(addsuffix .pass,$(check_mode_corners)))

# $(call check_liberty_rule,LEVEL,NAME,MODE,CORNER,INPUTS,NETLIST_ENV,MODEL,PORTS_FROM):
# the level's own timing first, then its model of the same mode and corner,
# each in a session of its own. The block's own timing is flat.
define check_liberty_rule
$(CHECK_DIR)/$(2)_liberty/$(3)-$(4).pass: $(5) $(strip $(7)) $(call check_model_sdc,$(1),$(3)) FORCE
	@rm -f $$@
	$$(call check_run,check-$(2)-liberty-$(3)-$(4)-netlist,LEVEL=$(1) MODE=$(3) VIEW=netlist \
	    CORNER=$(call check_corner,$(4)) THREADS=$$(CHECK_THREADS) CLOCK=propagated $(6) \
	    SDC=$(call check_model_sdc,$(1),$(3)) TABLE=$(CHECK_DIR)/$(2)_liberty/$(3)-$(4).txt \
	    $$(CHECK_LAYOUT) scripts/model_match.tcl)
	$$(call check_run,check-$(2)-liberty-$(3)-$(4)-model,LEVEL=$(1) MODE=$(3) VIEW=model \
	    CORNER=$(call check_corner,$(4)) THREADS=$$(CHECK_THREADS) CLOCK=propagated MODEL=$(strip $(7)) \
	    PORTS_FROM=$(strip $(8)) WRAPPER=$(CHECK_DIR)/$(2)_liberty/$(3)-$(4)-model.v \
	    SDC=$(call check_model_sdc,$(1),$(3)) TABLE=$(CHECK_DIR)/$(2)_liberty/$(3)-$(4).txt \
	    $$(CHECK_LAYOUT) scripts/model_match.tcl)
	@touch $$@
endef

$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call check_liberty_rule,det_tile,tile,$(mode),$(corner),\
    $(CHECK_FLAT_TILE) $(call check_tile_spef,$(corner)),\
    NETLIST=$(CHECK_FLAT_TILE) SPEF=$(call check_tile_spef,$(corner)),\
    $(call check_model,det_tile,$(CHECK_TILE_FINAL),$(mode),$(corner)),$(CHECK_FLAT_TILE)))))
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call check_liberty_rule,otemanu_det,block,$(mode),$(corner),\
    $(call check_flat_inputs,$(corner)),$(call check_flat_env,$(corner)),\
    $(call check_model,otemanu_det,$(CHECK_TOP_FINAL),$(mode),$(corner)),$(CHECK_FLAT_TOP)))))

# $(call check_liberty_bad_run,LEVEL,NAME,MODE,MODEL): the model check of
# the slow run of a mode on a damaged model
check_liberty_bad_run = LEVEL=$(1) MODE=$(3) VIEW=model CORNER=SS THREADS=$(CHECK_THREADS) CLOCK=propagated \
                        MODEL=$(4) WRAPPER=$(4:.lib=_model.v) PORTS_FROM=$(CHECK_FLAT_$(if $(filter det_tile,$(1)),TILE,TOP)) \
                        SDC=$(call check_model_sdc,$(1),$(3)) TABLE=$(CHECK_DIR)/$(2)_liberty/$(3)-ss.txt \
                        $(CHECK_LAYOUT) scripts/model_match.tcl

# $(call check_liberty_bad,LEVEL,NAME,MODE,OUTPUT,INPUT): the slow model of
# a mode with the clock to one output 20 ps late, and with the arcs of one
# input removed
define check_liberty_bad
check-$(2)-liberty-$(if $(filter shift,$(3)),shift-)bad: $(CHECK_DIR)/$(2)_liberty/$(3)-ss.pass
	@mkdir -p $(CHECK_DIR)/bad
	python3 scripts/bad_input.py slow-arc $(call check_model,$(1),$$(CHECK_$(if $(filter det_tile,$(1)),TILE,TOP)_FINAL),$(3),ss) \
	    $(CHECK_DIR)/bad/$(1)_$(3)_ss_slow.lib --pin '$(4)' --offset 20
	$$(call check_fails,$$@,FAULT: $(subst [,\[,$(subst ],\],$(4))) setup,\
	    $$(call check_liberty_bad_run,$(1),$(2),$(3),$(CHECK_DIR)/bad/$(1)_$(3)_ss_slow.lib))
	python3 scripts/bad_input.py drop-arcs $(call check_model,$(1),$$(CHECK_$(if $(filter det_tile,$(1)),TILE,TOP)_FINAL),$(3),ss) \
	    $(CHECK_DIR)/bad/$(1)_$(3)_ss_arcs.lib --pin '$(5)'
	$$(call check_fails,$$@-arcs,FAULT: $(subst [,\[,$(subst ],\],$(5))) setup .*model none,\
	    $$(call check_liberty_bad_run,$(1),$(2),$(3),$(CHECK_DIR)/bad/$(1)_$(3)_ss_arcs.lib))
endef

$(eval $(call check_liberty_bad,det_tile,tile,func,bm_metric[0],smp_in_data[0]))
$(eval $(call check_liberty_bad,otemanu_det,block,func,dec_main[0],eq_valid))
$(eval $(call check_liberty_bad,det_tile,tile,shift,scan_out[0],scan_en))
$(eval $(call check_liberty_bad,otemanu_det,block,shift,scan_out[0],scan_en))

# ------------------------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------------------------

check-sdc: $(foreach level,det_tile otemanu_det,$(addprefix $(CHECK_DIR)/sdc/$(level)-,$(addsuffix .pass,$(check_mode_corners))))

# $(call check_sdc_env,LEVEL,MODE,CORNER,DATABASE,FINAL,MACRO_LIBS)
check_sdc_env = LEVEL=$(1) MODE=$(2) CORNER=$(call check_corner,$(3)) THREADS=$(CHECK_THREADS) \
                DATABASE=$(4) SPEF=$(5)/$(1)_$(3).spef MACRO_LIBS="$(6)" TABLE=$(CHECK_DIR)/sdc/$(1)-$(2)-$(3).txt

# $(call check_sdc_rule,LEVEL,MODE,CORNER,DATABASE,FINAL,MACRO_LIBS): the
# level's own constraints on the routed database at the corner first, then
# the hand-off copy of that corner in a fresh session
define check_sdc_rule
$(CHECK_DIR)/sdc/$(1)-$(2)-$(3).pass: $(4) $(5)/$(1)_$(2)_$(3).sdc $(5)/$(1)_$(3).lib $(call check_model_sdc,$(1),$(2)) $(6) FORCE
	@rm -f $$@
	$$(call check_run,check-sdc-$(1)-$(2)-$(3)-original,$$(call check_sdc_env,$(1),$(2),$(3),$(4),$(5),$(6)) VIEW=original \
	    SDC=$(call check_model_sdc,$(1),$(2)) $$(CHECK_LAYOUT) scripts/sdc_match.tcl)
	$$(call check_run,check-sdc-$(1)-$(2)-$(3)-handoff,$$(call check_sdc_env,$(1),$(2),$(3),$(4),$(5),$(6)) VIEW=handoff \
	    SDC=$(5)/$(1)_$(2)_$(3).sdc $$(CHECK_LAYOUT) scripts/sdc_match.tcl)
	@touch $$@
endef

# The top's sessions read the tile's model of the same mode and corner, as
# the hand-off constraints were written with
check_sdc_tile = $(call check_sdc_rule,det_tile,$(1),$(2),$(CHECK_TILE_ROUTED),$(CHECK_TILE_FINAL))
check_sdc_top  = $(call check_sdc_rule,otemanu_det,$(1),$(2),$(CHECK_TOP_ROUTED),$(CHECK_TOP_FINAL),$(call check_model,det_tile,$(CHECK_TILE_FINAL),$(1),$(2)))
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call check_sdc_tile,$(mode),$(corner)))))
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call check_sdc_top,$(mode),$(corner)))))

# The top's functional constraints of the fast corner with one output delay
# 20 ps longer, with one 20 ps shorter, and with one port under a name that
# the netlist lacks
CHECK_SDC_BAD_ENV = $(call check_sdc_env,otemanu_det,func,ff,$(CHECK_TOP_ROUTED),$(CHECK_TOP_FINAL),\
                    $(call check_model,det_tile,$(CHECK_TILE_FINAL),func,ff)) VIEW=handoff

check-sdc-bad: $(CHECK_DIR)/sdc/otemanu_det-func-ff.pass
	@mkdir -p $(CHECK_DIR)/bad
	python3 scripts/bad_input.py change-delay $(CHECK_TOP_FINAL)/otemanu_det_func_ff.sdc $(CHECK_DIR)/bad/otemanu_det_delay.sdc \
	    --port 'dec_main[0]' --side max --offset 20
	$(call check_fails,$@-delay,FAULT: dec_main\[0\] max time,\
	    $(CHECK_SDC_BAD_ENV) SDC=$(CHECK_DIR)/bad/otemanu_det_delay.sdc $(CHECK_LAYOUT) scripts/sdc_match.tcl)
	python3 scripts/bad_input.py change-delay $(CHECK_TOP_FINAL)/otemanu_det_func_ff.sdc $(CHECK_DIR)/bad/otemanu_det_short.sdc \
	    --port 'dec_main[0]' --side max --offset -20
	$(call check_fails,$@-short,FAULT: dec_main\[0\] setup slack: hand-off .* above the original,\
	    $(CHECK_SDC_BAD_ENV) SDC=$(CHECK_DIR)/bad/otemanu_det_short.sdc $(CHECK_LAYOUT) scripts/sdc_match.tcl)
	python3 scripts/bad_input.py rename-port $(CHECK_TOP_FINAL)/otemanu_det_func_ff.sdc $(CHECK_DIR)/bad/otemanu_det_name.sdc \
	    --port eq_valid --name eq_strobe
	$(call check_fails,$@-name,FAULT: while reading: .*eq_strobe,\
	    $(CHECK_SDC_BAD_ENV) SDC=$(CHECK_DIR)/bad/otemanu_det_name.sdc $(CHECK_LAYOUT) scripts/sdc_match.tcl)

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

CHECK_LAYER_NAMES = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
CHECK_KLAYOUT_PY  = $(or $(PYTHON_EXE),python3)

check-outline: check-outline-det_tile check-outline-otemanu_det

# $(call check_outline_rule,LEVEL,FINAL): the routed layout and the abstract
# inside the block's outline
define check_outline_rule
check-outline-$(1): $(2)/$(1).lef $(2)/$(1).gds
	$$(call check_run,$$@,$$(CHECK_KLAYOUT_PY) scripts/outline_check.py --name $$@ --macro $(1) \
	    --lef $(2)/$(1).lef --gds $(2)/$(1).gds --layers $$(CHECK_LAYER_NAMES) --clearance 1.0)
endef

$(eval $(call check_outline_rule,det_tile,$(CHECK_TILE_FINAL)))
$(eval $(call check_outline_rule,otemanu_det,$(CHECK_TOP_FINAL)))

# The tile's abstract with an obstruction, and its layout with an M1 shape,
# 23 nm past the south edge
check-outline-bad: $(CHECK_TILE_FINAL)/det_tile.lef $(CHECK_TILE_FINAL)/det_tile.gds
	@mkdir -p $(CHECK_DIR)/bad
	python3 scripts/bad_input.py stretch-obstruction $(CHECK_TILE_FINAL)/det_tile.lef $(CHECK_DIR)/bad/det_tile_outline.lef \
	    --offset 0.023
	$(CHECK_KLAYOUT_PY) scripts/bad_input.py outside-shape $(CHECK_TILE_FINAL)/det_tile.gds \
	    $(CHECK_DIR)/bad/det_tile_outline.gds --top det_tile --layer 19/0 --offset 0.023
	$(call check_fails,$@,FAIL: abstract obstruction on M1 .* reaches past the outline,\
	    $(CHECK_KLAYOUT_PY) scripts/outline_check.py --name check-outline-bad --macro det_tile \
	    --lef $(CHECK_DIR)/bad/det_tile_outline.lef --layers $(CHECK_LAYER_NAMES))
	$(call check_fails,$@-layout,FAIL: layout layer 19/0 \(M1 drawing\): 1 shapes,\
	    $(CHECK_KLAYOUT_PY) scripts/outline_check.py --name check-outline-bad --macro det_tile \
	    --lef $(CHECK_TILE_FINAL)/det_tile.lef --gds $(CHECK_DIR)/bad/det_tile_outline.gds --layers $(CHECK_LAYER_NAMES))

# ------------------------------------------------------------------------------
# Hand-off constraints in OpenSTA
# ------------------------------------------------------------------------------

CHECK_STA = sta -no_splash -exit

check-sdc-endpoints: $(foreach level,det_tile otemanu_det,$(foreach mode,$(CHECK_MODES),\
    $(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/sdc_endpoints/$(level)-$(mode)-$(corner).pass)))

# $(call check_endpoints_env,LEVEL,FINAL,MODE,CORNER,MACRO_LIBS)
check_endpoints_env = LEVEL=$(1) MODE=$(3) CORNER=$(call check_corner,$(4)) NETLIST=$(2)/$(1).v \
                      SPEF=$(2)/$(1)_$(4).spef MACRO_LIBS="$(5)"

# $(call check_endpoints_rule,LEVEL,FINAL,MODE,CORNER,MACRO_LIBS): each
# hand-off SDC read by OpenSTA into the level's netlist, with no endpoint
# left untimed
define check_endpoints_rule
$(CHECK_DIR)/sdc_endpoints/$(1)-$(3)-$(4).pass: $(2)/$(1).v $(2)/$(1)_$(4).spef $(2)/$(1)_$(3)_$(4).sdc $(5) FORCE
	@rm -f $$@
	@mkdir -p $$(@D)
	$$(call check_run,check-sdc-endpoints-$(1)-$(3)-$(4),$$(call check_endpoints_env,$(1),$(2),$(3),$(4),$(5)) \
	    SDC=$(2)/$(1)_$(3)_$(4).sdc $$(CHECK_STA) scripts/sdc_endpoints.tcl)
	@touch $$@
endef

$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval \
    $(call check_endpoints_rule,det_tile,$(CHECK_TILE_FINAL),$(mode),$(corner),))))
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval \
    $(call check_endpoints_rule,otemanu_det,$(CHECK_TOP_FINAL),$(mode),$(corner),\
    $(call check_model,det_tile,$(CHECK_TILE_FINAL),$(mode),$(corner))))))

# The shift SDC of each level at SS with scan_en held at 1, as release 1.0
# wrote them
check-sdc-endpoints-bad: $(CHECK_DIR)/sdc_endpoints/otemanu_det-shift-ss.pass $(CHECK_DIR)/sdc_endpoints/det_tile-shift-ss.pass
	@mkdir -p $(CHECK_DIR)/bad
	python3 scripts/bad_input.py hold-port $(CHECK_TOP_FINAL)/otemanu_det_shift_ss.sdc \
	    $(CHECK_DIR)/bad/otemanu_det_shift_ss.sdc --port scan_en --value 1
	$(call check_fails,$@,FAULT: [0-9]+ endpoints are not timed,\
	    $(call check_endpoints_env,otemanu_det,$(CHECK_TOP_FINAL),shift,ss,\
	    $(call check_model,det_tile,$(CHECK_TILE_FINAL),shift,ss)) \
	    SDC=$(CHECK_DIR)/bad/otemanu_det_shift_ss.sdc $(CHECK_STA) scripts/sdc_endpoints.tcl)
	python3 scripts/bad_input.py hold-port $(CHECK_TILE_FINAL)/det_tile_shift_ss.sdc \
	    $(CHECK_DIR)/bad/det_tile_shift_ss.sdc --port scan_en --value 1
	$(call check_fails,$@-det_tile,FAULT: [0-9]+ endpoints are not timed,\
	    $(call check_endpoints_env,det_tile,$(CHECK_TILE_FINAL),shift,ss,) \
	    SDC=$(CHECK_DIR)/bad/det_tile_shift_ss.sdc $(CHECK_STA) scripts/sdc_endpoints.tcl)

# ------------------------------------------------------------------------------
# A speed grade's abstracts against release 1.4's
# ------------------------------------------------------------------------------

# The released abstracts: the 800 MHz tile's and the changed block's
CHECK_RELEASED_TILE_LEF ?= build/det_tile/final/det_tile.lef
CHECK_RELEASED_TOP_LEF  ?= $(if $(filter rf128,$(GRADE)),build/otemanu_det_lp/final,build/otemanu_det/eco_final)/otemanu_det.lef

# A grade keeps the released outline and supply shapes. The derivative is
# held to release 1.6's low-power block on its own shorter outline, its west
# and east pins moving with the spine, each shift printed.
CHECK_GRADE_LEF_OPTIONS ?= $(if $(filter rf128,$(GRADE)),--outline 245.43 161.46 --moving-sides west east,--same-supply)

# Pins that moved along their edge, each for a reason that the integration
# notes give
CHECK_GRADE_MOVED ?=

check-grade-lef: check-grade-lef-det_tile check-grade-lef-otemanu_det

check-grade-lef-det_tile: $(CHECK_RELEASED_TILE_LEF) $(CHECK_TILE_FINAL)/det_tile.lef
	$(call check_run,$@,python3 scripts/lef_compare.py $^ --macro det_tile --name $@ --moved $(CHECK_GRADE_MOVED))

check-grade-lef-otemanu_det: $(CHECK_RELEASED_TOP_LEF) $(CHECK_TOP_FINAL)/otemanu_det.lef
	$(call check_run,$@,python3 scripts/lef_compare.py $^ --macro otemanu_det --name $@ $(CHECK_GRADE_LEF_OPTIONS) \
	    --moved $(CHECK_GRADE_MOVED))

ifeq ($(GRADE),rf128)

# The derivative's abstract with eq_valid and eq_cfg swapped on the west edge
check-grade-lef-bad: $(CHECK_TOP_FINAL)/otemanu_det.lef
	@mkdir -p $(CHECK_DIR)/bad
	python3 scripts/bad_input.py swap-pins $(CHECK_TOP_FINAL)/otemanu_det.lef $(CHECK_DIR)/bad/otemanu_det_swapped.lef \
	    --pin eq_valid --other eq_cfg
	$(call check_fails,$@,FAULT: pin order on the west side differs,\
	    python3 scripts/lef_compare.py $(CHECK_RELEASED_TOP_LEF) $(CHECK_DIR)/bad/otemanu_det_swapped.lef --macro otemanu_det \
	    --name check-grade-lef-bad $(CHECK_GRADE_LEF_OPTIONS))

else

# The grade's block abstract with eq_valid one track along the west edge
check-grade-lef-bad: $(CHECK_TOP_FINAL)/otemanu_det.lef
	@mkdir -p $(CHECK_DIR)/bad
	python3 scripts/bad_input.py move-pin $(CHECK_TOP_FINAL)/otemanu_det.lef $(CHECK_DIR)/bad/otemanu_det_moved.lef \
	    --pin eq_valid --tech $(call platform_value,tech_lef)
	$(call check_fails,$@,FAULT: pin eq_valid moved .* not listed,\
	    python3 scripts/lef_compare.py $(CHECK_RELEASED_TOP_LEF) $(CHECK_DIR)/bad/otemanu_det_moved.lef --macro otemanu_det \
	    --name check-grade-lef-bad)

endif

# ------------------------------------------------------------------------------
# Register files of the derivative
# ------------------------------------------------------------------------------

# The locked testbench on the derivative's RTL or on a damaged copy of its
# sources, with the 128-word model. The simulator's exit status does not
# follow the bench, so its last line does, and an error of the model or of
# the bank map checker fails the run too.
RF128_CHECK_SOURCES := build/rf128
RF128_CHECK_RTL      = $(shell python3 scripts/design_files.py designs/otemanu_det_rf128.json)
RF128_CHECK_MODEL   := tb/fakeregfile_128x64.sv
RF128_MAP_CHECKER   := tb/register_file_map_check.sv
RF128_CHECK_CASES   := workload config sectors refused gaps saturation reset random ties states extremes clear
RF128_FAULT_DIR     := $(CHECK_DIR)/bad/rf128
comma               := ,

# $(call rf128_bench,SOURCES,TEST,CHECKER): the testbench on the derivative's
# RTL in the tree SOURCES, with CHECKER bound to its traceback if given
rf128_bench = $(CHECK_RTL_SIM) --top otemanu_det_tb '+define+CASE_DIR="$(RF128_CHECK_SOURCES)/tests/cases/"' \
    $(CHECK_BENCH_CELLS) $(patsubst $(RF128_CHECK_SOURCES)/%,$(1)/%,$(RF128_CHECK_RTL)) $(RF128_CHECK_MODEL) \
    tb/otemanu_det_tb.sv $(3) +test=$(2) 2>&1 | awk '{ print } /^BENCH PASS/ { pass = 1 } END { exit !pass }'

.PHONY: check-rf128-map check-rf128-map-bad check-rf128-select-bad check-rf128-model check-rf128-model-bad

# Every case of the locked testbench with the bank map checker
check-rf128-map: $(addprefix check-rf128-map-,$(RF128_CHECK_CASES))

define rf128_map_rule
check-rf128-map-$(1): $(RF128_CHECK_SOURCES)/sources.sha256
	$$(call check_run,$$@,$$(call rf128_bench,$(RF128_CHECK_SOURCES),$(1),$(RF128_MAP_CHECKER)))
endef

$(foreach case,$(RF128_CHECK_CASES),$(eval $(call rf128_map_rule,$(case))))

# A damaged copy of the derivative's sources: rf128/faults/NAME.patch on a
# copy of build/rf128, which the build never applies
$(RF128_FAULT_DIR)/%/sources.sha256: $(RF128_CHECK_SOURCES)/sources.sha256 rf128/faults/%.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(RF128_CHECK_SOURCES)/rtl $(@D)/
	patch -p1 --no-backup-if-mismatch -s -d $(@D) -i $(abspath rf128/faults/$*.patch)
	cd $(@D) && find rtl -type f | sort | xargs sha256sum > sources.sha256

# The read ports selected by period (design review, finding D3): the
# testbench alone fails on the model's collision of macro 1's address 64 at
# offset 0 of period 3, and the checker on the decode pointer's read there
check-rf128-select-bad: $(RF128_FAULT_DIR)/select_by_period/sources.sha256
	$(call check_fails,$@,fakeregfile_128x64 .*u_sram_1\.u_macro: read and write of address 64 on one edge,\
	    $(call rf128_bench,$(RF128_FAULT_DIR)/select_by_period,sectors,))
	$(call check_fails,$@-map,step 192 \(period 3 offset 0\): register file 1 read enable 1 address 64$(comma) expected the decode pointer at address 127,\
	    $(call rf128_bench,$(RF128_FAULT_DIR)/select_by_period,sectors,$(RF128_MAP_CHECKER)))

# A merge pointer that finishes its bank at offset 0 in the wrong address
# direction, which no read and write of one address shows, and pointer
# words selected by period with the read ports right
check-rf128-map-bad: $(RF128_FAULT_DIR)/merge_finish_direction/sources.sha256 \
                     $(RF128_FAULT_DIR)/word_select_by_period/sources.sha256
	$(call check_fails,$@,step 64 \(period 1 offset 0\): register file 1 read enable 1 address 64$(comma) expected the merge pointer at address 127,\
	    $(call rf128_bench,$(RF128_FAULT_DIR)/merge_finish_direction,sectors,$(RF128_MAP_CHECKER)))
	$(call check_fails,$@-select,merge word not taken from register file 1$(comma) which the merge pointer read,\
	    $(call rf128_bench,$(RF128_FAULT_DIR)/word_select_by_period,sectors,$(RF128_MAP_CHECKER)))

# The 128-word model alone: every word written and read back, X on unknown
# addresses and enables; then a read and a write of address 100 on one edge
check-rf128-model:
	$(call check_run,$@,$(CHECK_RTL_SIM) --top fakeregfile_128x64_tb $(RF128_CHECK_MODEL) \
	    tests/register_file/fakeregfile_128x64_tb.sv +case=clean 2>&1 | awk '{ print } /^BENCH PASS/ { pass = 1 } END { exit !pass }')

check-rf128-model-bad:
	$(call check_fails,$@,fakeregfile_128x64 fakeregfile_128x64_tb\.u_macro: read and write of address 100 on one edge,\
	    $(CHECK_RTL_SIM) --top fakeregfile_128x64_tb $(RF128_CHECK_MODEL) tests/register_file/fakeregfile_128x64_tb.sv \
	    +case=collision)
