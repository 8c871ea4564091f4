# POWER AND AREA BREAKDOWNS
# Power by unit from a sign-off run's per-instance table, and area by kind from a level's stage DEFs. The inputs
# come from ANALYSIS_BUILD, which is only read, and the tables go to ANALYSIS_OUT. Another corner's run is read
# by pointing ANALYSIS_SIGNOFF_QUAD and ANALYSIS_SIGNOFF_TOP at its folders.
ANALYSIS_BUILD ?= $(BUILD)
ANALYSIS_OUT ?= $(BUILD)/analysis
ANALYSIS_SIGNOFF_QUAD ?= $(ANALYSIS_BUILD)/signoff/lumi_quad
ANALYSIS_SIGNOFF_TOP ?= $(ANALYSIS_BUILD)/signoff/lumi_top
ANALYSIS_QUAD_RESULTS ?= $(ANALYSIS_BUILD)/lumi_quad/results
ANALYSIS_TOP_RESULTS ?= $(ANALYSIS_BUILD)/lumi_top/results
ANALYSIS_QUAD_LEF ?= $(ANALYSIS_BUILD)/lumi_quad/views/lumi_quad.lef
ANALYSIS_QUAD_METRICS ?= $(ANALYSIS_BUILD)/lumi_quad/logs/6_report.json
ANALYSIS_TOP_METRICS ?= $(ANALYSIS_BUILD)/lumi_top/logs/6_report.json
ANALYSIS_STAGES = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
    3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route \
    5_3_fillcell

POWER_UNITS = $(PYTHON_EXE) $(LUMI_ROOT)/scripts/power_units.py
AREA_KINDS = $(PYTHON_EXE) $(LUMI_ROOT)/scripts/area_kinds.py
ANALYSIS_QUAD_LEFS = --lef $(KIT_CELL_LEF) --lef $(HIST_SRAM_LEF)
ANALYSIS_TOP_LEFS = --lef $(KIT_CELL_LEF) --lef $(TOP_SRAM_LEF) --lef $(KIT_IO_LEF) \
    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef --lef $(ANALYSIS_QUAD_LEF)

# $(1) results folder
analysis_stages = $(foreach stage,$(ANALYSIS_STAGES),--stage $(1)/$(stage).def)

# POWER BY UNIT
.PHONY: power-units
power-units:
	mkdir -p $(ANALYSIS_OUT)
	$(POWER_UNITS) --netlist $(ANALYSIS_QUAD_RESULTS)/6_final.v --def $(ANALYSIS_QUAD_RESULTS)/6_final.def \
	    --power $(ANALYSIS_SIGNOFF_QUAD)/power/instances.tsv --report $(ANALYSIS_SIGNOFF_QUAD)/report.json \
	    $(ANALYSIS_QUAD_LEFS) --tsv $(ANALYSIS_OUT)/power_quad.tsv --rst $(ANALYSIS_OUT)/power_quad.rst \
	    --cells $(ANALYSIS_OUT)/power_quad_cells.tsv
	$(POWER_UNITS) --netlist $(ANALYSIS_TOP_RESULTS)/6_final.v --def $(ANALYSIS_TOP_RESULTS)/6_final.def \
	    --power $(ANALYSIS_SIGNOFF_TOP)/power/instances.tsv --report $(ANALYSIS_SIGNOFF_TOP)/report.json \
	    --partition-report $(ANALYSIS_SIGNOFF_QUAD)/report.json \
	    $(ANALYSIS_TOP_LEFS) --tsv $(ANALYSIS_OUT)/power_top.tsv --rst $(ANALYSIS_OUT)/power_top.rst \
	    --cells $(ANALYSIS_OUT)/power_top_cells.tsv

# AREA BY KIND
.PHONY: area-kinds
area-kinds:
	mkdir -p $(ANALYSIS_OUT)
	$(AREA_KINDS) $(call analysis_stages,$(ANALYSIS_QUAD_RESULTS)) --final $(ANALYSIS_QUAD_RESULTS)/6_final.def \
	    $(ANALYSIS_QUAD_LEFS) --metrics $(ANALYSIS_QUAD_METRICS) \
	    --tsv $(ANALYSIS_OUT)/area_quad.tsv --rst $(ANALYSIS_OUT)/area_quad.rst
	$(AREA_KINDS) $(call analysis_stages,$(ANALYSIS_TOP_RESULTS)) --final $(ANALYSIS_TOP_RESULTS)/6_final.def \
	    $(ANALYSIS_TOP_LEFS) --metrics $(ANALYSIS_TOP_METRICS) \
	    --tsv $(ANALYSIS_OUT)/area_top.tsv --rst $(ANALYSIS_OUT)/area_top.rst

.PHONY: power-analysis
power-analysis: power-units area-kinds

# BAD CASES
# Each script must pass its good case and fail on every bad one for the reason the case was made for.
ANALYSIS_CASES = $(LUMI_ROOT)/tests/cases
ANALYSIS_CASES_OUT = $(ANALYSIS_OUT)/cases

# $(1) netlist, $(2) power table, $(3) name of the run
power_units_case = $(POWER_UNITS) --netlist $(ANALYSIS_CASES)/$(1) --power $(ANALYSIS_CASES)/$(2) \
    --report $(ANALYSIS_CASES)/power_units_quad.json --lef $(KIT_CELL_LEF) \
    --tsv $(ANALYSIS_CASES_OUT)/$(3).tsv --rst $(ANALYSIS_CASES_OUT)/$(3).rst > $(ANALYSIS_CASES_OUT)/$(3).log 2>&1

.PHONY: test-power-units
test-power-units:
	mkdir -p $(ANALYSIS_CASES_OUT)
	$(call power_units_case,power_units_quad.v,power_units_quad.tsv,power_good)
	grep -q '^power_units: PASS' $(ANALYSIS_CASES_OUT)/power_good.log
	status=0; $(call power_units_case,power_units_quad.v,power_units_extra.tsv,power_extra) || status=$$?; \
	    test $$status -eq 1
	grep 'FAIL u_clear.count\[0\]\$$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) of the power table is not in the netlist' \
	    $(ANALYSIS_CASES_OUT)/power_extra.log
	status=0; $(call power_units_case,power_units_unreadable.v,power_units_quad.tsv,power_unreadable) || status=$$?; \
	    test $$status -eq 1
	grep "FAIL .*power_units_unreadable.v:18: can't read the pins of _100_" $(ANALYSIS_CASES_OUT)/power_unreadable.log
	@echo "test-power-units: the breakdown failed on an instance missing from the netlist and on an unreadable line"

# $(1) final DEF, $(2) name of the run
area_kinds_case = $(AREA_KINDS) --stage $(ANALYSIS_CASES)/area_kinds_synth.def --final $(ANALYSIS_CASES)/$(1) \
    --lef $(KIT_CELL_LEF) --tsv $(ANALYSIS_CASES_OUT)/$(2).tsv --rst $(ANALYSIS_CASES_OUT)/$(2).rst \
    > $(ANALYSIS_CASES_OUT)/$(2).log 2>&1

.PHONY: test-area-kinds
test-area-kinds:
	mkdir -p $(ANALYSIS_CASES_OUT)
	$(call area_kinds_case,area_kinds_final.def,area_good)
	grep -q '^area_kinds: PASS' $(ANALYSIS_CASES_OUT)/area_good.log
	grep -P '^scan swap \(flops made scan flops\)\t1\t' $(ANALYSIS_CASES_OUT)/area_good.tsv
	status=0; $(call area_kinds_case,area_kinds_unknown.def,area_unknown) || status=$$?; test $$status -eq 1
	grep 'FAIL no LEF for sg13g2_dlygate9_1 (hold1)' $(ANALYSIS_CASES_OUT)/area_unknown.log
	status=0; $(call area_kinds_case,area_kinds_unreadable.def,area_unreadable) || status=$$?; test $$status -eq 1
	grep 'FAIL .*area_kinds_unreadable.def:11: component without an end' $(ANALYSIS_CASES_OUT)/area_unreadable.log
	@echo "test-area-kinds: the breakdown failed on a master without a LEF and on a component without an end"

.PHONY: test-power-analysis
test-power-analysis: test-power-units test-area-kinds
