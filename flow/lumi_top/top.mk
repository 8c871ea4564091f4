# BUILD FOLDERS
TOP_BUILD := $(BUILD)/lumi_top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_RESULTS := $(TOP_BUILD)/results
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_LOGS := $(TOP_BUILD)/logs
export TOP_QUAD_VIEWS := $(TOP_BUILD)/quad_views
TOP_SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
TOP_SRAM_LIB_SLOW := $(KIT)/sg13g2_sram/lib/$(TOP_SRAM)_slow_1p08V_125C.lib
TOP_SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(TOP_SRAM).lef
KIT_IO_LIB_SLOW := $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
KIT_IO_LEF := $(KIT)/sg13g2_io/lef/sg13g2_io.lef

# PARTITION VIEWS
# The partition's own LEF and Liberty once its flow has written them. Before that, a LEF taken from its latest
# placed or floorplanned database, or else one drawn at the planned size, with Liberty from the port budgets.
export TOP_QUAD_GDS := $(QUAD_VIEWS)/lumi_quad.gds
QUAD_RTL_TOP := $(LUMI_ROOT)/rtl/quad/lumi_quad.v
QUAD_OWN_VIEWS := $(wildcard $(QUAD_VIEWS)/lumi_quad.lef $(QUAD_VIEWS)/lumi_quad_slow_1p08V_125C.lib \
    $(QUAD_VIEWS)/lumi_quad_fast_1p32V_m40C.lib)
QUAD_DATABASE := $(firstword $(wildcard $(QUAD_RESULTS)/3_3_place_gp.odb $(QUAD_RESULTS)/2_floorplan.odb))
QUAD_VIEWS_SCRIPT := $(LUMI_ROOT)/flow/lumi_top/quad_views.tcl
QUAD_BUDGET = tclsh $(QUAD_VIEWS_SCRIPT) -rtl $(QUAD_RTL_TOP) -period 9.98 -output_dir $(TOP_QUAD_VIEWS)
QUAD_PLANNED = -sram_lef $(HIST_SRAM_LEF) -cell_area 390000 -utilization 0.56 -extra_height 21

ifeq ($(words $(QUAD_OWN_VIEWS)),3)
QUAD_VIEW_INPUTS := $(QUAD_OWN_VIEWS)
QUAD_VIEW_COMMAND = cp $(QUAD_VIEWS)/lumi_quad.lef $(TOP_QUAD_VIEWS)/lumi_quad.lef && \
    cp $(QUAD_VIEWS)/lumi_quad_slow_1p08V_125C.lib $(TOP_QUAD_VIEWS)/lumi_quad_slow.lib && \
    cp $(QUAD_VIEWS)/lumi_quad_fast_1p32V_m40C.lib $(TOP_QUAD_VIEWS)/lumi_quad_fast.lib
else ifneq ($(QUAD_DATABASE),)
QUAD_VIEW_INPUTS := $(QUAD_DATABASE) $(QUAD_RTL_TOP) $(QUAD_VIEWS_SCRIPT) $(LUMI_ROOT)/flow/lumi_top/quad_lef.tcl
QUAD_VIEW_COMMAND = $(QUAD_BUDGET) && QUAD_DATABASE=$(QUAD_DATABASE) QUAD_LEF=$(TOP_QUAD_VIEWS)/lumi_quad.lef \
    $(PNR_RUN) $(LUMI_ROOT)/flow/lumi_top/quad_lef.tcl > $(TOP_LOGS)/quad_lef.log
else
QUAD_VIEW_INPUTS := $(QUAD_RTL_TOP) $(QUAD_VIEWS_SCRIPT) $(HIST_SRAM_LEF)
QUAD_VIEW_COMMAND = $(QUAD_BUDGET) $(QUAD_PLANNED)
endif

.PHONY: quad-views-top
quad-views-top:
	mkdir -p $(TOP_QUAD_VIEWS) $(TOP_LOGS)
	@$(STAGE) $(TOP_STAMPS)/quad_views $(TOP_QUAD_VIEWS)/lumi_quad.lef $(TOP_QUAD_VIEWS)/lumi_quad_slow.lib \
	    $(TOP_QUAD_VIEWS)/lumi_quad_fast.lib -- $(QUAD_VIEW_INPUTS) -- bash -c '$(QUAD_VIEW_COMMAND)'

# LUMI_TOP SYNTHESIS
export TOP_RTL ?= $(sort $(wildcard $(LUMI_ROOT)/rtl/top/*.v $(LUMI_ROOT)/rtl/top/*.sv)) \
    $(addprefix $(LUMI_ROOT)/rtl/common/,lumi_bunch_ram.v lumi_clock_gate.v lumi_clock_inv.v lumi_metal_revision.v \
    lumi_reset_mux.v lumi_sync.v)
export TOP_NETLIST := $(TOP_BUILD)/synth/lumi_top.v
TOP_SDC := $(LUMI_ROOT)/constraints/lumi_top.sdc
TOP_SYNTH_LIBERTY = $(KIT_LIB_SLOW) $(KIT_IO_LIB_SLOW) $(TOP_SRAM_LIB_SLOW) $(TOP_QUAD_VIEWS)/lumi_quad_slow.lib
TOP_SYNTH_ENV = SYNTH_TOP=lumi_top SYNTH_SOURCES="$(TOP_RTL)" SYNTH_LIBERTY="$(TOP_SYNTH_LIBERTY)" \
    SYNTH_TECH_LEF=$(KIT_TECH_LEF) SYNTH_MACRO_LEFS="$(KIT_CELL_LEF) $(TOP_SRAM_LEF) $(KIT_IO_LEF) $(TOP_QUAD_VIEWS)/lumi_quad.lef" \
    SYNTH_DONT_USE=$(LUMI_CELLS)/dont_use_synthesis.txt SYNTH_SDC=$(TOP_SDC) SYNTH_NETLIST=$(TOP_NETLIST) \
    SYNTH_COUNTS=$(TOP_BUILD)/synth/lumi_top.counts SYNTH_THREADS=$(THREADS)

.PHONY: synth-top
synth-top: cells quad-views-top
	mkdir -p $(TOP_BUILD)/synth $(TOP_REPORTS)
	@$(STAGE) $(TOP_STAMPS)/synth $(TOP_NETLIST) -- $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT_FILE) \
	    $(LUMI_CELLS)/dont_use_synthesis.txt $(TOP_SYNTH_LIBERTY) $(TOP_QUAD_VIEWS)/lumi_quad.lef -- \
	    bash -c '$(TOP_SYNTH_ENV) $(SYNTH_RUN) > $(TOP_BUILD)/synth/synth.log 2>&1 || { tail -30 $(TOP_BUILD)/synth/synth.log; exit 1; }'
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(TOP_BUILD)/synth/synth.log
	@$(CHECK_CELLS) -report $(TOP_REPORTS)/cells.synth.rpt $(TOP_NETLIST)

# LUMI_TOP LAYOUT
TOP_CONFIG := $(LUMI_ROOT)/flow/lumi_top/config.mk
TOP_FLOW_FILES = $(TOP_CONFIG) $(LAYOUT_FILES) \
    $(TOP_QUAD_VIEWS)/lumi_quad.lef $(TOP_QUAD_VIEWS)/lumi_quad_slow.lib $(TOP_QUAD_VIEWS)/lumi_quad_fast.lib
TOP_FINAL = $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v
# The kit's fast Liberty and the LEFs that the hold step after routing reads, in the flow and in its bad cases.
export TOP_KIT_HOLD_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(KIT)/sg13g2_sram/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib \
    $(TOP_QUAD_VIEWS)/lumi_quad_fast.lib
export TOP_KIT_HOLD_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(KIT_CELL_LEF) \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
    $(TOP_SRAM_LEF) $(TOP_QUAD_VIEWS)/lumi_quad.lef

.PHONY: floorplan-top
floorplan-top: synth-top
	mkdir -p $(TOP_LOGS)
	$(call layout_stage,TOP,1_2_yosys,$(TOP_NETLIST) $(TOP_SDC),do-yosys,$(TOP_RESULTS)/1_2_yosys.v)
	$(call layout_step,TOP,1_synth,1_2_yosys,$(LUMI_ROOT)/flow/lumi_top/synth_checks.tcl)
	$(call layout_step,TOP,2_1_floorplan,1_synth,$(addprefix $(LUMI_ROOT)/flow/lumi_top/,outline.tcl pads.tcl floorplan.tcl fence_followers.tcl layers.tcl tracks.tcl))
	$(call layout_step,TOP,2_2_floorplan_macro,2_1_floorplan,)
	$(call layout_step,TOP,2_3_floorplan_tapcell,2_2_floorplan_macro,$(addprefix $(LUMI_ROOT)/flow/lumi_top/,rows.tcl spares.tcl))
	$(call layout_step,TOP,2_4_floorplan_pdn,2_3_floorplan_tapcell,$(addprefix $(LUMI_ROOT)/flow/lumi_top/,pdn.tcl pdn_checks.tcl tm2_spacing.tcl))
	$(call layout_stage,TOP,2_floorplan,$(TOP_STAMPS)/2_4_floorplan_pdn,do-2_floorplan do-2_floorplan.sdc)

.PHONY: place-top
place-top: floorplan-top
	$(call layout_step,TOP,3_1_place_gp_skip_io,2_floorplan,$(addprefix $(LUMI_ROOT)/flow/lumi_top/,scan_stitch.tcl clock_sources.tcl))
	$(call layout_step,TOP,3_2_place_iop,3_1_place_gp_skip_io,)
	$(call layout_step,TOP,3_3_place_gp,3_2_place_iop,$(addprefix $(LUMI_ROOT)/flow/lumi_top/,trees.tcl place_checks.tcl))
	$(MAKE) --no-print-directory check-floorplan-top

# Repair and legalization finish the placement, and the timing report at its end is the placed WNS.
.PHONY: placed-top
placed-top: place-top
	$(call layout_step,TOP,3_4_place_resized,3_3_place_gp,)
	$(call layout_step,TOP,3_5_place_dp,3_4_place_resized,)
	$(call layout_stage,TOP,3_place,$(TOP_STAMPS)/3_5_place_dp,do-3_place do-3_place.sdc)
	@grep -E '^(placed|worst|tns)' $(TOP_REPORTS)/place_timing.rpt

# The clock tree step reads the constraints again once the tree stands, then repairs setup and hold.
.PHONY: cts-top
cts-top: placed-top
	$(call layout_step,TOP,4_1_cts,3_place,$(addprefix $(LUMI_ROOT)/flow/lumi_top/,clock_trunk.tcl cts.tcl trunk_balance.tcl pin_repair.tcl clock_sources.tcl fence_followers.tcl))
	$(call layout_stage,TOP,4_cts,$(TOP_STAMPS)/4_1_cts,do-4_cts)

# Global routing comes first on its own, so that a run can be judged by its overflow and slack before the long
# detailed routing starts.
.PHONY: grt-top
grt-top: cts-top
	$(call layout_step,TOP,5_1_grt,4_cts,$(addprefix $(LUMI_ROOT)/flow/lumi_top/,grt_fences.tcl fence_followers.tcl))

.PHONY: route-top
route-top: grt-top
	$(call layout_step,TOP,5_2_route,5_1_grt,$(addprefix $(LUMI_ROOT)/flow/lumi_top/,route_hooks.tcl route_eco.tcl \
	    hold_kit.tcl hold_kit_check.tcl) $(LUMI_ROOT)/scripts/legalize_changed.tcl $(TOP_KIT_HOLD_LIBS))
	$(call layout_step,TOP,5_3_fillcell,5_2_route,)
	$(call layout_stage,TOP,5_route,$(TOP_STAMPS)/5_3_fillcell,do-5_route do-5_route.sdc)
	$(call layout_stage,TOP,6_1_fill,$(TOP_STAMPS)/5_route,do-6_1_fill do-6_1_fill.sdc)
	$(call layout_stage,TOP,6_report,$(TOP_STAMPS)/6_1_fill,do-6_final.sdc do-6_report,$(TOP_FINAL))
	$(call layout_stage,TOP,6_final_gds,$(TOP_STAMPS)/6_report,do-gds,$(TOP_RESULTS)/6_final.gds)

# FLOORPLAN CHECK
TOP_CHECK_GAPS = tclsh $(LUMI_ROOT)/flow/lumi_top/check_gaps.tcl
TOP_CHECK_ENV = CHECK_LEFS="$(TOP_SRAM_LEF) $(TOP_QUAD_VIEWS)/lumi_quad.lef" \
    CHECK_SRAM=$(TOP_SRAM) CHECK_QUAD=lumi_quad CHECK_MAX_CHANNEL=30

.PHONY: check-floorplan-top
check-floorplan-top:
	$(TOP_CHECK_ENV) CHECK_DEF=$(TOP_RESULTS)/3_3_place_gp.def CHECK_REPORT=$(TOP_REPORTS)/gaps.rpt $(TOP_CHECK_GAPS)

# CHECKS ON BAD INPUTS
# The gap check and the TopMetal2 spacing check must each fail on a spoiled copy of the floorplan.
TOP_CASES := $(BUILD)/tests/lumi_top
TOP_BAD_CASE = $(LUMI_ROOT)/flow/lumi_top/bad_cases.tcl

.PHONY: test-checks-top
test-checks-top: floorplan-top
	mkdir -p $(TOP_CASES)
	CASE=channel CASE_INPUT=$(TOP_RESULTS)/2_4_floorplan_pdn.def CASE_OUTPUT=$(TOP_CASES)/channel_bad.def tclsh $(TOP_BAD_CASE)
	! $(TOP_CHECK_ENV) CHECK_DEF=$(TOP_CASES)/channel_bad.def CHECK_REPORT=$(TOP_CASES)/channel_bad.rpt $(TOP_CHECK_GAPS) > /dev/null
	grep -q 'FAIL channel u_quad0 east' $(TOP_CASES)/channel_bad.rpt
	! CASE=tm2 CASE_INPUT=$(TOP_RESULTS)/2_4_floorplan_pdn.odb $(PNR_RUN) $(TOP_BAD_CASE) > $(TOP_CASES)/tm2_bad.log 2>&1
	grep -q 'apart over 100.0 um' $(TOP_CASES)/tm2_bad.log
	@echo "test-checks-top: every check failed on its bad case"

# CLOCK REPORT
# The clk_core tree at the slow corner with the partition's timing view, from the routed layout or, with
# TOP_CLOCK_STAGE=4_1_cts, from the tree step. The partition clock pins may lie 0.1 ns apart at most, as the
# specification's section Clock trees states. Each spare flop must hang on a leaf of the tree and lie within the
# tree builder's skew bound of the other sinks below its trunk end.
TOP_CLOCK_STAGE ?= 6_final
TOP_CTS_MAX_SKEW := $(shell sed -n 's/^export CTS_MAX_SKEW = //p' $(TOP_CONFIG))
TOP_CLOCK_LIBS = $(KIT_LIB_SLOW) $(KIT_IO_LIB_SLOW) $(TOP_SRAM_LIB_SLOW) $(TOP_QUAD_VIEWS)/lumi_quad_slow.lib
TOP_CLOCK_REPORT = REPORT_LIBS="$(TOP_CLOCK_LIBS)" REPORT_SDC=$(TOP_SDC) \
    REPORT_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
    REPORT_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
    REPORT_CLOCK=clk_core REPORT_PARTITION=lumi_quad REPORT_SPREAD=0.1 REPORT_SPARE_RADIUS=200 \
    REPORT_SPARE_SKEW=$(TOP_CTS_MAX_SKEW) \
    $(PNR_RUN) $(LUMI_ROOT)/scripts/clock_report.tcl

.PHONY: clock-report-top
clock-report-top:
	mkdir -p $(TOP_REPORTS)
	REPORT_DB=$(TOP_RESULTS)/$(TOP_CLOCK_STAGE).odb REPORT_FILE=$(TOP_REPORTS)/clock_$(TOP_CLOCK_STAGE).rpt \
	    $(TOP_CLOCK_REPORT) > $(TOP_LOGS)/clock_$(TOP_CLOCK_STAGE).log 2>&1 || { grep '^CLOCK' $(TOP_LOGS)/clock_$(TOP_CLOCK_STAGE).log; exit 1; }
	grep '^CLOCK' $(TOP_LOGS)/clock_$(TOP_CLOCK_STAGE).log

# The report must fail with status 1, not 2, on the tree step's layout with one partition clock pin delayed, and on
# one with a spare flop moved up to the centre tap of the trunk.
.PHONY: test-clock-report-top
test-clock-report-top: cts-top
	mkdir -p $(TOP_CASES)
	CASE=late_partition_clock CASE_LIBS="$(TOP_CLOCK_LIBS)" CASE_INPUT=$(TOP_RESULTS)/4_1_cts.odb \
	    CASE_OUTPUT=$(TOP_CASES)/late_partition_clock.odb $(PNR_RUN) $(TOP_BAD_CASE) > $(TOP_CASES)/late_partition_clock.log 2>&1
	status=0; REPORT_DB=$(TOP_CASES)/late_partition_clock.odb REPORT_FILE=$(TOP_CASES)/late_partition_clock.rpt \
	    $(TOP_CLOCK_REPORT) > $(TOP_CASES)/late_partition_clock_report.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q '^FAIL partition clock pins spread' $(TOP_CASES)/late_partition_clock.rpt
	CASE=spare_off_leaf CASE_INPUT=$(TOP_RESULTS)/4_1_cts.odb CASE_OUTPUT=$(TOP_CASES)/spare_off_leaf.odb \
	    $(PNR_RUN) $(TOP_BAD_CASE) > $(TOP_CASES)/spare_off_leaf.log 2>&1
	status=0; REPORT_DB=$(TOP_CASES)/spare_off_leaf.odb REPORT_FILE=$(TOP_CASES)/spare_off_leaf.rpt \
	    $(TOP_CLOCK_REPORT) > $(TOP_CASES)/spare_off_leaf_report.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q '^FAIL spare flop spare_00_ff0/CLK hangs on clknet_trunk_tap_centre' $(TOP_CASES)/spare_off_leaf.rpt
	@echo "test-clock-report-top: the clock report failed on both bad cases"

# HOLD WITH THE KIT'S LIBERTY
# The timing session of the hold step after routing (hold_kit.tcl) must pass the final top in both modes, list
# endpoints with status 1 once the target is raised to 0.15 ns, and stop with status 2 when a LEF is missing.
TOP_KIT_HOLD_CASES = $(BUILD)/tests/hold_kit
TOP_KIT_HOLD_TARGET := $(shell sed -n 's/^export TOP_KIT_HOLD_TARGET = //p' $(TOP_CONFIG))
TOP_KIT_HOLD_CAP := $(shell sed -n 's/^export TOP_KIT_HOLD_CAP_FACTOR = //p' $(TOP_CONFIG))

# $(1) case, $(2) mode, $(3) LEFs, $(4) target
TOP_KIT_HOLD_CHECK = HOLD_LEFS="$(3)" HOLD_DEF=$(TOP_RESULTS)/6_final.def \
    HOLD_LIBS="$(TOP_KIT_HOLD_LIBS)" HOLD_SDC=$(TOP_SDC) HOLD_MODE=$(2) \
    HOLD_RC_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules HOLD_CAP_FACTOR=$(TOP_KIT_HOLD_CAP) \
    HOLD_TARGET=$(4) HOLD_OUTPUT=$(TOP_KIT_HOLD_CASES)/$(1).txt HOLD_SPEF=$(TOP_KIT_HOLD_CASES)/$(1).spef \
    openroad -exit -no_splash -threads $(THREADS) $(LUMI_ROOT)/flow/lumi_top/hold_kit_check.tcl \
    > $(TOP_KIT_HOLD_CASES)/$(1).log 2>&1

# $(1) case, $(2) mode, $(3) LEFs, $(4) target, $(5) expected status
define top_kit_hold_case
	status=0; $(call TOP_KIT_HOLD_CHECK,$(1),$(2),$(3),$(4)) || status=$$?; \
	    tail -1 $(TOP_KIT_HOLD_CASES)/$(1).log; test $$status -eq $(5)

endef

.PHONY: test-hold-kit-check
test-hold-kit-check:
	mkdir -p $(TOP_KIT_HOLD_CASES)
	$(call top_kit_hold_case,final_func,func,$(TOP_KIT_HOLD_LEFS),$(TOP_KIT_HOLD_TARGET),0)
	$(call top_kit_hold_case,final_shift,shift,$(TOP_KIT_HOLD_LEFS),$(TOP_KIT_HOLD_TARGET),0)
	$(call top_kit_hold_case,high_target,func,$(TOP_KIT_HOLD_LEFS),0.15,1)
	test -s $(TOP_KIT_HOLD_CASES)/high_target.txt
	grep -q '^hold kit check: mode func, [1-9][0-9]* endpoints under 0.150 ns' $(TOP_KIT_HOLD_CASES)/high_target.log
	$(call top_kit_hold_case,missing_lef,func,$(filter-out $(TOP_SRAM_LEF),$(TOP_KIT_HOLD_LEFS)) \
	    $(TOP_KIT_HOLD_CASES)/missing.lef,$(TOP_KIT_HOLD_TARGET),2)
	grep -q "^hold kit check: CAN'T RUN, missing file .*/missing.lef" $(TOP_KIT_HOLD_CASES)/missing_lef.log
	@echo "test-hold-kit-check: the final top passed both modes; 1 at a 0.15 ns target, 2 with a LEF missing"

.PHONY: clean-top
clean-top:
	rm -rf $(TOP_BUILD)

# SPARE PLACEMENT
SPARE_CASES := $(BUILD)/tests/spares

# The spare script must stop the step when the clusters lie too far apart: at twice its reach the grid leaves rows
# beyond the limit.
.PHONY: test-spare-coverage-top
test-spare-coverage-top: floorplan-top
	mkdir -p $(SPARE_CASES)/results $(SPARE_CASES)/logs
	cp $(TOP_RESULTS)/2_2_floorplan_macro.odb $(TOP_RESULTS)/2_1_floorplan.sdc $(SPARE_CASES)/results/
	status=0; $(call orfs,TOP) RESULTS_DIR=$(SPARE_CASES)/results LOG_DIR=$(SPARE_CASES)/logs \
	    SPARE_REACH=$$(( 2 * $(shell sed -n 's/^export SPARE_REACH = //p' $(TOP_CONFIG)) )) \
	    do-2_3_floorplan_tapcell > $(SPARE_CASES)/coverage.log 2>&1 || status=$$?; test $$status -ne 0
	grep -q 'spares: a row lies .* um from the nearest cluster, over [0-9]* um' $(SPARE_CASES)/coverage.log
	@echo "test-spare-coverage-top: the spare script stopped on clusters too far apart"
