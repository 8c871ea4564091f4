LUMI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export LUMI_ROOT

include $(LUMI_ROOT)/tools/tools.mk

SHELL := /usr/bin/env bash
.SHELLFLAGS := -euo pipefail -c
THREADS ?= 8

# KIT
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
HIST_SRAM := RM_IHPSG13_2P_1024x32_c2_bm_bist
HIST_SRAM_LIB_SLOW := $(KIT)/sg13g2_sram/lib/$(HIST_SRAM)_slow_1p08V_125C.lib
HIST_SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(HIST_SRAM).lef

# BUILD FOLDERS
BUILD ?= $(LUMI_ROOT)/build
export LUMI_CELLS := $(BUILD)/cells
QUAD_BUILD := $(BUILD)/lumi_quad
QUAD_STAMPS := $(QUAD_BUILD)/stamps
QUAD_RESULTS := $(QUAD_BUILD)/results
QUAD_REPORTS := $(QUAD_BUILD)/reports
QUAD_LOGS := $(QUAD_BUILD)/logs
STAGE := $(LUMI_ROOT)/flow/common/stage.sh

# CELL LIST
CELL_LIST_SCRIPT := $(LUMI_ROOT)/flow/cells/cell_list.tcl
CHECK_CELLS = tclsh $(LUMI_ROOT)/flow/cells/check_cells.tcl -cells $(LUMI_CELLS) -lef $(KIT_CELL_LEF)

.PHONY: cells
cells:
	@$(STAGE) $(LUMI_CELLS)/cells.stamp $(LUMI_CELLS)/dont_use.txt -- $(CELL_LIST_SCRIPT) $(KIT_LIB_SLOW) -- \
	    tclsh $(CELL_LIST_SCRIPT) $(KIT_LIB_SLOW) $(LUMI_CELLS)

# LUMI_QUAD SYNTHESIS
export QUAD_RTL ?= $(sort $(wildcard $(LUMI_ROOT)/rtl/quad/*.v $(LUMI_ROOT)/rtl/quad/*.sv)) \
    $(addprefix $(LUMI_ROOT)/rtl/common/,lumi_hist_ram.v lumi_clock_gate.v lumi_sync.v)
export QUAD_NETLIST := $(QUAD_BUILD)/synth/lumi_quad.v
QUAD_SDC := $(LUMI_ROOT)/constraints/lumi_quad.sdc
QUAD_SYNTH_ENV = SYNTH_TOP=lumi_quad SYNTH_SOURCES="$(QUAD_RTL)" \
    SYNTH_LIBERTY="$(KIT_LIB_SLOW) $(HIST_SRAM_LIB_SLOW)" SYNTH_TECH_LEF=$(KIT_TECH_LEF) \
    SYNTH_MACRO_LEFS="$(KIT_CELL_LEF) $(HIST_SRAM_LEF)" SYNTH_DONT_USE=$(LUMI_CELLS)/dont_use_synthesis.txt \
    SYNTH_SDC=$(QUAD_SDC) SYNTH_NETLIST=$(QUAD_NETLIST) SYNTH_COUNTS=$(QUAD_BUILD)/synth/lumi_quad.counts \
    SYNTH_THREADS=$(THREADS)

.PHONY: synth-quad
synth-quad: cells
	mkdir -p $(QUAD_BUILD)/synth $(QUAD_REPORTS)
	@$(STAGE) $(QUAD_STAMPS)/synth $(QUAD_NETLIST) -- $(QUAD_RTL) $(QUAD_SDC) $(SYNTH_SCRIPT_FILE) \
	    $(LUMI_CELLS)/dont_use_synthesis.txt $(KIT_LIB_SLOW) $(HIST_SRAM_LIB_SLOW) -- \
	    bash -c '$(QUAD_SYNTH_ENV) $(SYNTH_RUN) > $(QUAD_BUILD)/synth/synth.log 2>&1 || { tail -30 $(QUAD_BUILD)/synth/synth.log; exit 1; }'
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(QUAD_BUILD)/synth/synth.log
	@$(CHECK_CELLS) -report $(QUAD_REPORTS)/cells.synth.rpt $(QUAD_NETLIST)

# LAYOUT STAGES
# Both levels run the flow's stages alike. The first argument names the level (QUAD or TOP), whose build folders,
# config and flow files the stage takes.
LAYOUT_FILES = $(LUMI_ROOT)/tools/tools.mk $(LUMI_CELLS)/dont_use.txt $(LUMI_CELLS)/clock_buffers.txt \
    $(wildcard $(LUMI_ROOT)/flow/common/*.tcl)
WRITE_DEF = $(PNR_RUN) $(LUMI_ROOT)/flow/common/write_def.tcl

# $(1) level
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$($(1)_CONFIG) \
    FLOW_HOME=$(FLOW_HOME) WORK_HOME=$($(1)_BUILD) RESULTS_DIR=$($(1)_RESULTS) LOG_DIR=$($(1)_LOGS) \
    REPORTS_DIR=$($(1)_REPORTS) OBJECTS_DIR=$($(1)_BUILD)/objects NUM_CORES=$(THREADS) $(ORFS_TOOL_VARS)

# $(1) level, $(2) step of the flow, $(3) the step before, $(4) the step's own scripts
define layout_step
	@$(STAGE) $($(1)_STAMPS)/$(2) $($(1)_RESULTS)/$(2).odb $($(1)_RESULTS)/$(2).def -- $($(1)_STAMPS)/$(3) \
	    $($(1)_FLOW_FILES) $(4) -- \
	    bash -c '$(call orfs,$(1)) do-$(2) && DEF_INPUT=$($(1)_RESULTS)/$(2).odb DEF_OUTPUT=$($(1)_RESULTS)/$(2).def $(WRITE_DEF) > $($(1)_LOGS)/$(2).def.log'
	@$(CHECK_CELLS) -report $($(1)_REPORTS)/cells.$(2).rpt $($(1)_RESULTS)/$(2).def > /dev/null || { cat $($(1)_REPORTS)/cells.$(2).rpt; exit 1; }

endef

# A stage of the flow's own, with no DEF written: $(1) level, $(2) stage, $(3) inputs, $(4) targets of the flow,
# $(5) outputs where they are not the stage's database
layout_stage = @$(STAGE) $($(1)_STAMPS)/$(2) $(or $(5),$($(1)_RESULTS)/$(2).odb) -- $(3) -- $(call orfs,$(1)) $(4)

# LUMI_QUAD LAYOUT
QUAD_CONFIG := $(LUMI_ROOT)/flow/lumi_quad/config.mk
QUAD_FLOW_FILES = $(QUAD_CONFIG) $(LAYOUT_FILES)
QUAD_FINAL = $(QUAD_RESULTS)/6_final.def $(QUAD_RESULTS)/6_final.v

.PHONY: floorplan-quad
floorplan-quad: synth-quad
	mkdir -p $(QUAD_LOGS)
	$(call layout_stage,QUAD,1_2_yosys,$(QUAD_NETLIST) $(QUAD_SDC),do-yosys,$(QUAD_RESULTS)/1_2_yosys.v)
	$(call layout_step,QUAD,1_synth,1_2_yosys,$(LUMI_ROOT)/flow/lumi_quad/synth_checks.tcl)
	$(call layout_step,QUAD,2_1_floorplan,1_synth,$(addprefix $(LUMI_ROOT)/flow/lumi_quad/,outline.tcl floorplan.tcl layers.tcl))
	$(call layout_step,QUAD,2_2_floorplan_macro,2_1_floorplan,)
	$(call layout_step,QUAD,2_3_floorplan_tapcell,2_2_floorplan_macro,$(addprefix $(LUMI_ROOT)/flow/lumi_quad/,rows.tcl spares.tcl port_edges.tcl))
	$(call layout_step,QUAD,2_4_floorplan_pdn,2_3_floorplan_tapcell,$(addprefix $(LUMI_ROOT)/flow/lumi_quad/,pdn.tcl pdn_checks.tcl))
	$(call layout_stage,QUAD,2_floorplan,$(QUAD_STAMPS)/2_4_floorplan_pdn,do-2_floorplan do-2_floorplan.sdc)

.PHONY: place-quad
place-quad: floorplan-quad
	$(call layout_step,QUAD,3_1_place_gp_skip_io,2_floorplan,)
	$(call layout_step,QUAD,3_2_place_iop,3_1_place_gp_skip_io,$(addprefix $(LUMI_ROOT)/flow/lumi_quad/,pins.tcl port_edges.tcl))
	$(call layout_step,QUAD,3_3_place_gp,3_2_place_iop,$(LUMI_ROOT)/flow/lumi_quad/place_checks.tcl)
	$(MAKE) --no-print-directory check-floorplan-quad

# Repair and legalization finish the placement, and the timing report at its end is the placed WNS.
.PHONY: placed-quad
placed-quad: place-quad
	$(call layout_step,QUAD,3_4_place_resized,3_3_place_gp,)
	$(call layout_step,QUAD,3_5_place_dp,3_4_place_resized,)
	$(call layout_stage,QUAD,3_place,$(QUAD_STAMPS)/3_5_place_dp,do-3_place do-3_place.sdc)
	@grep -E '^(placed|worst|tns)' $(QUAD_REPORTS)/place_timing.rpt

# The clock tree step reads the constraints again once the tree stands, then repairs setup and hold.
.PHONY: cts-quad
cts-quad: placed-quad
	$(call layout_step,QUAD,4_1_cts,3_place,$(addprefix $(LUMI_ROOT)/flow/lumi_quad/,cts.tcl input_diodes.tcl))
	$(call layout_stage,QUAD,4_cts,$(QUAD_STAMPS)/4_1_cts,do-4_cts)

# Global routing comes first on its own, so that a run can be judged by its overflow and slack before the long
# detailed routing starts.
.PHONY: grt-quad
grt-quad: cts-quad
	$(call layout_step,QUAD,5_1_grt,4_cts,)

.PHONY: route-quad
route-quad: grt-quad
	$(call layout_step,QUAD,5_2_route,5_1_grt,)
	$(call layout_step,QUAD,5_3_fillcell,5_2_route,)
	$(call layout_stage,QUAD,5_route,$(QUAD_STAMPS)/5_3_fillcell,do-5_route do-5_route.sdc)
	$(call layout_stage,QUAD,6_1_fill,$(QUAD_STAMPS)/5_route $(QUAD_FLOW_FILES) \
	    $(addprefix $(LUMI_ROOT)/flow/lumi_quad/,fill.tcl fill.json),do-6_1_fill do-6_1_fill.sdc)
	$(call layout_stage,QUAD,6_report,$(QUAD_STAMPS)/6_1_fill,do-6_final.sdc do-6_report,$(QUAD_FINAL))
	@$(CHECK_CELLS) -report $(QUAD_REPORTS)/cells.6_final.rpt $(QUAD_RESULTS)/6_final.v > /dev/null || { cat $(QUAD_REPORTS)/cells.6_final.rpt; exit 1; }
	$(call layout_stage,QUAD,6_final_gds,$(QUAD_STAMPS)/6_report,do-gds,$(QUAD_RESULTS)/6_final.gds)

# LUMI_QUAD VIEWS
# The top reads the partition through these files, at stable names under views/.
QUAD_VIEWS := $(QUAD_BUILD)/views
QUAD_VIEW_SCRIPTS := $(LUMI_ROOT)/flow/lumi_quad
QUAD_VIEW_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(KIT_CELL_LEF) $(HIST_SRAM_LEF)
QUAD_RC_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
QUAD_VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
QUAD_VIEW_LIBS_slow_1p08V_125C := $(KIT_LIB_SLOW) $(HIST_SRAM_LIB_SLOW)
QUAD_VIEW_LIBS_typ_1p20V_25C := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(KIT)/sg13g2_sram/lib/$(HIST_SRAM)_typ_1p20V_25C.lib
QUAD_VIEW_LIBS_fast_1p32V_m40C := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(KIT)/sg13g2_sram/lib/$(HIST_SRAM)_fast_1p32V_m55C.lib
QUAD_VIEW_CAP_slow_1p08V_125C := 1.12
QUAD_VIEW_CAP_typ_1p20V_25C := 1.0
QUAD_VIEW_CAP_fast_1p32V_m40C := 0.88

# $(1) corner: its parasitics, then its timing view in a session of its own
define quad_view
	@$(STAGE) $(QUAD_STAMPS)/spef_$(1) $(QUAD_VIEWS)/lumi_quad_$(1).spef -- $(QUAD_STAMPS)/6_report \
	    $(QUAD_VIEW_SCRIPTS)/spef.tcl -- \
	    bash -c 'VIEW_LEFS="$(QUAD_VIEW_LEFS)" VIEW_DEF=$(QUAD_RESULTS)/6_final.def VIEW_CAP_FACTOR=$(QUAD_VIEW_CAP_$(1)) \
	    VIEW_RC_RULES=$(QUAD_RC_RULES) VIEW_SPEF=$(QUAD_VIEWS)/lumi_quad_$(1).spef \
	    openroad -exit -no_splash -threads $(THREADS) $(QUAD_VIEW_SCRIPTS)/spef.tcl > $(QUAD_LOGS)/spef_$(1).log 2>&1'
	@$(STAGE) $(QUAD_STAMPS)/view_$(1) $(QUAD_VIEWS)/lumi_quad_$(1).lib -- $(QUAD_STAMPS)/spef_$(1) $(QUAD_SDC) \
	    $(QUAD_VIEW_SCRIPTS)/views.tcl $(QUAD_VIEW_LIBS_$(1)) -- \
	    bash -c 'VIEW_CORNER=$(1) VIEW_LIBS="$(QUAD_VIEW_LIBS_$(1))" VIEW_DB=$(QUAD_RESULTS)/6_final.odb \
	    VIEW_CONSTRAINTS=$(QUAD_SDC) VIEWS_DIR=$(QUAD_VIEWS) VIEW_SPEF=$(QUAD_VIEWS)/lumi_quad_$(1).spef \
	    VIEW_LIBERTY=$(QUAD_VIEWS)/lumi_quad_$(1).lib $(PNR_RUN) -threads $(THREADS) $(QUAD_VIEW_SCRIPTS)/views.tcl \
	    > $(QUAD_LOGS)/view_$(1).log 2>&1'

endef

.PHONY: views-quad
views-quad: route-quad
	mkdir -p $(QUAD_VIEWS)
	$(foreach corner,$(QUAD_VIEW_CORNERS),$(call quad_view,$(corner)))
	@$(STAGE) $(QUAD_STAMPS)/view_lef $(QUAD_VIEWS)/lumi_quad.lef -- $(QUAD_STAMPS)/6_report $(QUAD_VIEW_SCRIPTS)/lef.tcl -- \
	    bash -c 'VIEW_DB=$(QUAD_RESULTS)/6_final.odb VIEW_LEF=$(QUAD_VIEWS)/lumi_quad.lef \
	    $(PNR_RUN) $(QUAD_VIEW_SCRIPTS)/lef.tcl > $(QUAD_LOGS)/view_lef.log 2>&1'
	cp $(QUAD_RESULTS)/6_final.gds $(QUAD_VIEWS)/lumi_quad.gds
	cp $(QUAD_RESULTS)/6_final.def $(QUAD_VIEWS)/lumi_quad.def
	cp $(QUAD_RESULTS)/6_final.v $(QUAD_VIEWS)/lumi_quad.v
	cp $(QUAD_SDC) $(QUAD_VIEWS)/lumi_quad.sdc
	ls -l $(QUAD_VIEWS)

# FLOORPLAN AND SCAN TARGETS
CHECK_FLOORPLAN = openroad -exit -no_splash $(LUMI_ROOT)/scripts/check_floorplan.tcl
QUAD_CHECK_ENV = CHECK_LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(KIT_CELL_LEF) $(HIST_SRAM_LEF)" CHECK_CONFIG=$(LUMI_ROOT)/flow/lumi_quad/config.mk \
    CHECK_LIMITS=$(LUMI_ROOT)/signoff/lumi_quad.limits.toml CHECK_UTILIZATION=56 CHECK_TOLERANCE=1 CHECK_SRAM=$(HIST_SRAM) \
    CHECK_SPARE_LIMIT=57

.PHONY: check-floorplan-quad
check-floorplan-quad:
	$(QUAD_CHECK_ENV) CHECK_DEF=$(QUAD_RESULTS)/3_3_place_gp.def CHECK_REPORT=$(QUAD_REPORTS)/floorplan_check.rpt $(CHECK_FLOORPLAN)

# CHECKS ON BAD INPUTS
# Each of the project's own checks must fail on its bad case under tests/cases.
.PHONY: test-checks
test-checks: place-quad
	mkdir -p $(BUILD)/tests
	! $(CHECK_CELLS) -report $(BUILD)/tests/withdrawn_cells.rpt $(LUMI_ROOT)/tests/cases/withdrawn_cells.v
	grep -q 'sg13g2_nand4_1' $(BUILD)/tests/withdrawn_cells.rpt
	! $(QUAD_CHECK_ENV) CHECK_DEF=$(LUMI_ROOT)/tests/cases/floorplan_bad.def CHECK_REPORT=$(BUILD)/tests/floorplan_bad.rpt $(CHECK_FLOORPLAN)
	grep -q 'FAIL' $(BUILD)/tests/floorplan_bad.rpt
	! $(QUAD_CHECK_ENV) CHECK_SPARE_LIMIT=56 CHECK_DEF=$(QUAD_RESULTS)/3_3_place_gp.def \
	    CHECK_REPORT=$(BUILD)/tests/floorplan_spares.rpt $(CHECK_FLOORPLAN)
	grep -q '^FAIL  utilization with spares' $(BUILD)/tests/floorplan_spares.rpt
	test $$(grep -c '^FAIL  ' $(BUILD)/tests/floorplan_spares.rpt) -eq 1
	TEST_LIBERTY="$(KIT_LIB_SLOW) $(HIST_SRAM_LIB_SLOW)" TEST_DB=$(QUAD_RESULTS)/2_3_floorplan_tapcell.odb \
	    TEST_CONFIG=$(QUAD_CONFIG) $(PNR_RUN) $(LUMI_ROOT)/tests/cases/spares_bad.tcl
	TEST_LIBERTY="$(KIT_LIB_SLOW) $(HIST_SRAM_LIB_SLOW)" TEST_DB=$(QUAD_RESULTS)/3_3_place_gp.odb \
	    TEST_CASES=$(LUMI_ROOT)/tests/cases $(PNR_RUN) $(LUMI_ROOT)/scripts/test_flow_checks.tcl
	@echo "test-checks: every check failed on its bad case"

.PHONY: clean-quad
clean-quad:
	rm -rf $(QUAD_BUILD)

include $(LUMI_ROOT)/tools/equivalence.mk
include flow/lumi_top/top.mk
include $(LUMI_ROOT)/flow/lumi_top/fill.mk
include $(LUMI_ROOT)/scripts/checks.mk
include $(LUMI_ROOT)/scripts/scan.mk
include $(LUMI_ROOT)/scripts/flat.mk
include $(LUMI_ROOT)/scripts/signoff.mk
include $(LUMI_ROOT)/scripts/handoff.mk
include $(LUMI_ROOT)/scripts/metal_trial.mk
include $(LUMI_ROOT)/scripts/fill_timing_top.mk
include $(LUMI_ROOT)/scripts/power_analysis.mk
include $(LUMI_ROOT)/scripts/activity_analysis.mk
include $(LUMI_ROOT)/scripts/sizing_trial.mk
include $(LUMI_ROOT)/scripts/hold_trial.mk

# PICTURES
# The layout pictures under doc/images are made by these targets from the final DEF of each level.
PICTURE = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp openroad -exit -no_splash $(LUMI_ROOT)/flow/common/picture.tcl
PICTURE_PLATFORM_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

.PHONY: picture-quad
picture-quad:
	PICTURE_LEFS="$(PICTURE_PLATFORM_LEFS) $(HIST_SRAM_LEF)" PICTURE_DEF=$(QUAD_RESULTS)/6_final.def \
	    PICTURE_RESOLUTION=2.5 PICTURE_PNG=$(LUMI_ROOT)/doc/images/lumi_quad.png $(PICTURE) > $(QUAD_LOGS)/picture.log

.PHONY: picture-top
picture-top:
	PICTURE_LEFS="$(PICTURE_PLATFORM_LEFS) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef $(HIST_SRAM_LEF) \
	    $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $(QUAD_BUILD)/views/lumi_quad.lef" \
	    PICTURE_DEF=$(BUILD)/lumi_top/results/6_final.def PICTURE_RESOLUTION=8 \
	    PICTURE_PNG=$(LUMI_ROOT)/doc/images/lumi_top.png $(PICTURE) > $(BUILD)/lumi_top/logs/picture.log

# PLACEMENT CHECK OF THE TOP
# The router's own placement check of the final database, beside sign-off's. It stood in while sign-off's check
# stopped with an internal error on the top's former split rows.
.PHONY: check-placement-top
check-placement-top:
	PLACEMENT_DB=$(BUILD)/lumi_top/results/6_final.odb $(PNR_RUN) $(LUMI_ROOT)/flow/common/check_placement.tcl \
	    > $(BUILD)/lumi_top/logs/check_placement.log 2>&1 || { tail -5 $(BUILD)/lumi_top/logs/check_placement.log; exit 1; }
	grep 'placement check: no fault' $(BUILD)/lumi_top/logs/check_placement.log

.PHONY: test-placement-check-top
test-placement-check-top:
	mkdir -p $(BUILD)/tests
	PLACEMENT_DB=$(BUILD)/lumi_top/results/6_final.odb PLACEMENT_BAD_DB=$(BUILD)/tests/placement_bad.odb \
	    $(PNR_RUN) $(LUMI_ROOT)/tests/cases/placement_bad.tcl > $(BUILD)/tests/placement_bad.log 2>&1
	! PLACEMENT_DB=$(BUILD)/tests/placement_bad.odb $(PNR_RUN) $(LUMI_ROOT)/flow/common/check_placement.tcl \
	    > $(BUILD)/tests/placement_check_bad.log 2>&1
	grep -q 'DPL-0033' $(BUILD)/tests/placement_check_bad.log
	@echo "test-placement-check-top: the check failed on a moved cell"

# CONTINUOUS INTEGRATION
.PHONY: tools-present
tools-present:
	@for tool in $(TOOL_EXES); do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done

.PHONY: ci
ci:
	$(LUMI_ROOT)/scripts/ci_steps.sh
