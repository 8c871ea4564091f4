# PROJECT CHECKS
# Checks of targets that the sign-off command does not measure. Each fails when it can't run, and
# test-project-checks shows each one failing on its bad case under tests/cases.
CHECKS_BUILD = $(BUILD)/checks
CHECKS_CASES = $(LUMI_ROOT)/tests/cases
CHECK_SIM_TIMEOUT ?= 1200
RUN_SIM_CHECK = tclsh $(LUMI_ROOT)/scripts/run_sim_check.tcl

# SIMULATION SOURCES
CHECK_KIT_MODELS = $(addprefix $(KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
    $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
    $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
        RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_1024x32_c2_bm_bist.v)
CHECK_RTL = $(sort $(wildcard $(LUMI_ROOT)/rtl/common/*.v $(LUMI_ROOT)/rtl/quad/*.v $(LUMI_ROOT)/rtl/top/*.v))
CHECK_NETLISTS = $(TOP_NETLIST) $(QUAD_NETLIST)

# $(1) file list, $(2) design files, $(3) testbench
define write_sim_list
	mkdir -p $(dir $(1))
	@printf '%s\n' $(2) $(CHECK_KIT_MODELS) $(3) > $(1)
endef

# FOUR-STATE RESET
# After rst_n, irq, spi_miso and the scan-out pads are never unknown.
RESET_CHECK_TB = $(LUMI_ROOT)/tb/lumi_model_pkg.sv $(LUMI_ROOT)/tests/lumi_top_reset_tb.sv
RESET_CHECK_DESIGN ?= $(CHECK_RTL)
RESET_CHECK_NETLIST_DESIGN ?= $(CHECK_NETLISTS)

# $(1) name of the run, $(2) design files
define reset_check
	$(call write_sim_list,$(CHECKS_BUILD)/$(1).f,$(2),$(RESET_CHECK_TB))
	$(RUN_SIM_CHECK) -prefix RESET -timeout $(CHECK_SIM_TIMEOUT) -log $(CHECKS_BUILD)/$(1).log \
	    -list $(CHECKS_BUILD)/$(1).f -- $(call SIM_CHECK,$(CHECKS_BUILD)/$(1).f,lumi_top_reset_tb,1)
endef

.PHONY: check-reset-state
check-reset-state:
	$(call reset_check,reset_rtl,$(RESET_CHECK_DESIGN))

.PHONY: check-reset-state-netlist
check-reset-state-netlist:
	$(call reset_check,reset_netlist,$(RESET_CHECK_NETLIST_DESIGN))

# READOUT TIME
# Bursts over SPI during crossings give the cost of a word and of a frame, and with them the time to read a
# whole period against a fifth of the next one.
READOUT_CHECK_TB = $(LUMI_ROOT)/tb/lumi_model_pkg.sv $(LUMI_ROOT)/tests/lumi_top_readout_tb.sv
READOUT_CHECK_DESIGN ?= $(CHECK_RTL)

READOUT_CHECK_LIST = $(CHECKS_BUILD)/readout.f

# $(1) log, $(2) extra arguments
READOUT_CHECK_RUN = $(RUN_SIM_CHECK) -prefix READOUT -timeout $(CHECK_SIM_TIMEOUT) -log $(1) -list $(READOUT_CHECK_LIST) \
    -- $(call SIM_CHECK,$(READOUT_CHECK_LIST),lumi_top_readout_tb,1) $(2)

.PHONY: check-readout-time
check-readout-time:
	$(call write_sim_list,$(READOUT_CHECK_LIST),$(READOUT_CHECK_DESIGN),$(READOUT_CHECK_TB))
	$(call READOUT_CHECK_RUN,$(CHECKS_BUILD)/readout.log)

# PERIOD-NUMBER WRAP
# The chip bench's wrap run presets the period counter through a module bound into the RTL's sequence block, which
# the flat netlists that sign-off simulates do not have, so it runs here on the RTL. It expects the REVISION that the
# top's design description gives its own runs.
WRAP_CHECK_LIST = $(CHECKS_BUILD)/wrap.f
WRAP_CHECK_BENCH = $(addprefix $(LUMI_ROOT)/tb/,lumi_model_pkg.sv lumi_top_tb.sv lumi_top_preload.sv)
WRAP_REVISION = $(sort $(shell sed -n 's/.*+revision=\([0-9][0-9]*\).*/\1/p' $(LUMI_ROOT)/design.json))

.PHONY: check-period-wrap
check-period-wrap:
	@test $(words $(WRAP_REVISION)) -eq 1 \
	    || { echo "check-period-wrap: CAN'T RUN, design.json gives no single +revision to its runs"; exit 2; }
	$(call write_sim_list,$(WRAP_CHECK_LIST),$(CHECK_RTL),$(WRAP_CHECK_BENCH))
	$(call SIM_CHECK,$(WRAP_CHECK_LIST),lumi_top_tb,11) +test=wrap +seed=11 +revision=$(WRAP_REVISION) \
	    > $(CHECKS_BUILD)/wrap.log 2>&1 \
	    || { tail -20 $(CHECKS_BUILD)/wrap.log; exit 1; }
	grep '^wrap:' $(CHECKS_BUILD)/wrap.log
	grep -q '^BENCH PASS' $(CHECKS_BUILD)/wrap.log

# CLOCK NETS
CHECK_CLOCK_NETS = tclsh $(LUMI_ROOT)/scripts/check_clock_nets.tcl
CLOCK_NET_QUAD_DESIGN ?= $(QUAD_RESULTS)/6_final.def
CLOCK_NET_TOP_DESIGN ?= $(TOP_RESULTS)/6_final.def
CLOCK_NET_QUAD_LIBS = -lib $(KIT_LIB_SLOW) -lib $(HIST_SRAM_LIB_SLOW)
CLOCK_NET_TOP_LIBS = -lib $(KIT_LIB_SLOW) -lib $(KIT_IO_LIB_SLOW) -lib $(TOP_SRAM_LIB_SLOW) \
    -lib $(TOP_QUAD_VIEWS)/lumi_quad_slow.lib

.PHONY: check-clock-nets-quad
check-clock-nets-quad:
	$(CHECK_CLOCK_NETS) $(CLOCK_NET_QUAD_LIBS) -clock clk_core -report $(CHECKS_BUILD)/clock_nets_quad.rpt \
	    $(CLOCK_NET_QUAD_DESIGN)

# Bond pads are metal alone and share the port nets with their pad cells.
.PHONY: check-clock-nets-top
check-clock-nets-top:
	$(CHECK_CLOCK_NETS) $(CLOCK_NET_TOP_LIBS) -passive 'bondpad_*' -clock clk_core -clock adc_clk -clock spi_sck \
	    -report $(CHECKS_BUILD)/clock_nets_top.rpt $(CLOCK_NET_TOP_DESIGN)

# TOPMETAL2 SPACING
CHECK_TM2_SPACING = $(PYTHON_EXE) $(LUMI_ROOT)/scripts/check_tm2_spacing.py
TM2_CHECK_GDS ?= $(TOP_RESULTS)/6_final.gds
TM2_DEF_OPTIONS = --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --lef $(KIT_TECH_LEF)

# A DEF of the top (TM2_CHECK_GDS=...def) gives the grid ahead of the GDS, without the pads' own metal.
.PHONY: check-tm2-spacing
check-tm2-spacing:
	mkdir -p $(CHECKS_BUILD)
	$(CHECK_TM2_SPACING) $(TM2_CHECK_GDS) $(if $(filter %.def,$(TM2_CHECK_GDS)),$(TM2_DEF_OPTIONS)) \
	    --report $(CHECKS_BUILD)/tm2_spacing.rpt

# IR DROP OF BOTH LEVELS
# The specification limits the sum of the two levels' drops to 3% per rail.
CHECK_IR_LEVELS = tclsh $(LUMI_ROOT)/scripts/check_ir_levels.tcl
IR_CHECK_QUAD_REPORT ?= $(BUILD)/signoff/lumi_quad/report.json
IR_CHECK_TOP_REPORT ?= $(BUILD)/signoff/lumi_top/report.json

.PHONY: check-ir-levels
check-ir-levels:
	$(CHECK_IR_LEVELS) -partition $(IR_CHECK_QUAD_REPORT) -top $(IR_CHECK_TOP_REPORT) -limit 3 \
	    -report $(CHECKS_BUILD)/ir_levels.rpt

# SPARE CELLS AND REVISION TIES
# Both checks read a level's final DEF and netlist, or with ECO_STAGE=placement its globally placed DEF, which is as
# far as CI builds. ECO_QUAD_BUILD and ECO_TOP_BUILD point them at another build folder, read only.
ECO_STAGE ?= final
ECO_QUAD_BUILD ?= $(QUAD_BUILD)
ECO_TOP_BUILD ?= $(TOP_BUILD)
ECO_DEF_STAGE = $(if $(filter placement,$(ECO_STAGE)),3_3_place_gp,6_final)
CHECK_SPARES = openroad -exit -no_splash $(LUMI_ROOT)/scripts/check_spares.tcl
CHECK_REVISION_TIES = openroad -exit -no_splash $(LUMI_ROOT)/scripts/check_revision_ties.tcl
ECO_PLATFORM_LEFS = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_io.lef bondpad_70x70.lef)
ECO_QUAD_LEFS = $(QUAD_VIEW_LEFS)
ECO_TOP_LEFS = $(ECO_PLATFORM_LEFS) $(KIT_CELL_LEF) $(HIST_SRAM_LEF) $(TOP_SRAM_LEF) $(ECO_TOP_BUILD)/quad_views/lumi_quad.lef

# Reach of a cluster from any standard cell, the partition's spare area with ties in percent of its standard-cell
# area at placement, and the top's least number of clusters
SPARES_DISTANCE = 200
SPARES_QUAD_AREA = 1.0 1.5
SPARES_TOP_CLUSTERS = 26

# $(1) build folder of the level
spares_env = SPARES_STAGE=$(ECO_STAGE) SPARES_CLOCK=clk_core SPARES_DISTANCE=$(SPARES_DISTANCE) \
    SPARES_DEF=$(1)/results/$(ECO_DEF_STAGE).def \
    SPARES_NETLIST=$(if $(filter final,$(ECO_STAGE)),$(1)/results/6_final.v) \
    SPARES_TAPCELL_DEF=$(1)/results/2_3_floorplan_tapcell.def SPARES_PLACE_DEF=$(1)/results/3_3_place_gp.def \
    SPARES_CHAINS=$(1)/results/scan_chains.txt
SPARES_QUAD_ENV = $(call spares_env,$(ECO_QUAD_BUILD)) SPARES_LEFS="$(ECO_QUAD_LEFS)" SPARES_AREA="$(SPARES_QUAD_AREA)" \
    SPARES_MIN_CLUSTERS=1
SPARES_TOP_ENV = $(call spares_env,$(ECO_TOP_BUILD)) SPARES_LEFS="$(ECO_TOP_LEFS)" SPARES_AREA= \
    SPARES_MIN_CLUSTERS=$(SPARES_TOP_CLUSTERS)

.PHONY: check-spares-quad
check-spares-quad:
	mkdir -p $(QUAD_REPORTS) $(CHECKS_BUILD)
	$(SPARES_QUAD_ENV) SPARES_REPORT=$(QUAD_REPORTS)/spares_check.rpt $(CHECK_SPARES) > $(CHECKS_BUILD)/spares_quad.log 2>&1 \
	    || { status=$$?; grep -E '^(FAIL|miss)|CAN.T RUN' $(CHECKS_BUILD)/spares_quad.log | head -40; exit $$status; }
	grep -E '^(pass|note|PASS)' $(QUAD_REPORTS)/spares_check.rpt

.PHONY: check-spares-top
check-spares-top:
	mkdir -p $(TOP_REPORTS) $(CHECKS_BUILD)
	$(SPARES_TOP_ENV) SPARES_REPORT=$(TOP_REPORTS)/spares_check.rpt $(CHECK_SPARES) > $(CHECKS_BUILD)/spares_top.log 2>&1 \
	    || { status=$$?; grep -E '^(FAIL|miss)|CAN.T RUN' $(CHECKS_BUILD)/spares_top.log | head -40; exit $$status; }
	grep -E '^(pass|note|PASS)' $(TOP_REPORTS)/spares_check.rpt

# The metal revision comes from the RTL's VALUE of the tie pairs. At the placement stage the netlist is written
# from the placed DEF, since the flow writes none before the end.
REVISION_RTL_VALUE = $(shell sed -n "s/^ *\.VALUE *(8'd\([0-9]*\)).*/\1/p" $(LUMI_ROOT)/rtl/top/lumi_core_regs.v)
REVISION_LIBS = $(KIT_LIB_SLOW) $(KIT_IO_LIB_SLOW) $(HIST_SRAM_LIB_SLOW) $(TOP_SRAM_LIB_SLOW) \
    $(ECO_TOP_BUILD)/quad_views/lumi_quad_slow.lib
REVISION_NETLIST = $(if $(filter final,$(ECO_STAGE)),$(ECO_TOP_BUILD)/results/6_final.v,$(CHECKS_BUILD)/revision/3_3_place_gp.v)
REVISION_ENV = REVISION_LEFS="$(ECO_TOP_LEFS)" REVISION_LIBS="$(REVISION_LIBS)" REVISION_VALUE=$(REVISION_RTL_VALUE) \
    REVISION_DEF=$(ECO_TOP_BUILD)/results/$(ECO_DEF_STAGE).def
REVISION_CASE = CASE_LEFS="$(ECO_TOP_LEFS)" CASE_INPUT=$(ECO_TOP_BUILD)/results/$(ECO_DEF_STAGE).def \
    openroad -exit -no_splash $(LUMI_ROOT)/tests/cases/revision_netlist.tcl

.PHONY: check-revision-ties
check-revision-ties:
	mkdir -p $(CHECKS_BUILD)/revision $(TOP_REPORTS)
	$(if $(filter placement,$(ECO_STAGE)),CASE_NETLIST=$(REVISION_NETLIST) $(REVISION_CASE) > $(CHECKS_BUILD)/revision/netlist.log 2>&1)
	$(REVISION_ENV) REVISION_NETLIST=$(REVISION_NETLIST) REVISION_REPORT=$(TOP_REPORTS)/revision_ties.rpt \
	    $(CHECK_REVISION_TIES) > $(CHECKS_BUILD)/revision/check.log 2>&1 \
	    || { status=$$?; grep -E '^FAIL|CAN.T RUN' $(CHECKS_BUILD)/revision/check.log; exit $$status; }
	grep -E '^(pass|PASS)' $(TOP_REPORTS)/revision_ties.rpt

.PHONY: project-checks
project-checks: check-reset-state check-reset-state-netlist check-readout-time check-clock-nets-quad \
    check-clock-nets-top check-tm2-spacing check-ir-levels scan-sim-quad scan-sim-top

# BAD CASES
# Each check must fail on its bad case for the reason the case was made for, and a check that can't run
# (exit code 2) does not count as caught, except where the case is a missing figure.
CASES_BUILD = $(CHECKS_BUILD)/cases

.PHONY: test-reset-state-check
test-reset-state-check:
	$(call write_sim_list,$(CASES_BUILD)/reset_unsynchronized.f, \
	    $(filter-out %/rtl/common/lumi_sync.v,$(CHECK_RTL)) $(CHECKS_CASES)/lumi_sync_no_reset.v,$(RESET_CHECK_TB))
	status=0; $(RUN_SIM_CHECK) -prefix RESET -timeout $(CHECK_SIM_TIMEOUT) -log $(CASES_BUILD)/reset_unsynchronized.log \
	    -list $(CASES_BUILD)/reset_unsynchronized.f -- \
	    $(call SIM_CHECK,$(CASES_BUILD)/reset_unsynchronized.f,lumi_top_reset_tb,1) > $(CASES_BUILD)/reset_unsynchronized.out || status=$$?; \
	    test $$status -eq 1
	grep -m 3 'RESET CHECK FAIL unknown output' $(CASES_BUILD)/reset_unsynchronized.out

# The host's plan and its SCK are the bad inputs here: single-word frames miss the time, and SCK at 167 MHz
# leaves the first word no time to arrive.
.PHONY: test-readout-time-check
test-readout-time-check:
	$(call write_sim_list,$(READOUT_CHECK_LIST),$(READOUT_CHECK_DESIGN),$(READOUT_CHECK_TB))
	mkdir -p $(CASES_BUILD)
	status=0; $(call READOUT_CHECK_RUN,$(CASES_BUILD)/readout_single_word.log,-f $(CHECKS_CASES)/readout_single_word_frames.f) \
	    > $(CASES_BUILD)/readout_single_word.out || status=$$?; test $$status -eq 1
	grep 'READOUT CHECK FAIL the readout of one period takes more than a fifth' $(CASES_BUILD)/readout_single_word.out
	status=0; $(call READOUT_CHECK_RUN,$(CASES_BUILD)/readout_late_words.log,-f $(CHECKS_CASES)/readout_late_words.f) \
	    > $(CASES_BUILD)/readout_late_words.out || status=$$?; test $$status -eq 1
	grep 'READOUT CHECK FAIL BUS_ERROR set' $(CASES_BUILD)/readout_late_words.out

.PHONY: test-clock-net-check
test-clock-net-check:
	mkdir -p $(CASES_BUILD)
	for design in clock_net_bad.v clock_net_bad.def; do \
	    status=0; $(CHECK_CLOCK_NETS) -lib $(KIT_LIB_SLOW) -clock clk -report $(CASES_BUILD)/$$design.rpt \
	        $(CHECKS_CASES)/$$design > /dev/null || status=$$?; \
	    test $$status -eq 1; \
	    test "$$(grep -c '^violation' $(CASES_BUILD)/$$design.rpt)" -eq 3; \
	    grep '^violation sg13g2_buf_2 u_weak' $(CASES_BUILD)/$$design.rpt; \
	    grep '^violation sg13g2_and2_1 u_and' $(CASES_BUILD)/$$design.rpt; \
	    grep '^violation sg13g2_lgcp_1 u_other_gate' $(CASES_BUILD)/$$design.rpt; \
	done

# The bad layout is written at test time by its generator, since no GDS is kept in the repository.
.PHONY: test-tm2-spacing-check
test-tm2-spacing-check:
	$(PYTHON_EXE) $(CHECKS_CASES)/tm2_spacing_cases.py $(CASES_BUILD)
	$(CHECK_TM2_SPACING) $(CASES_BUILD)/tm2_spacing_good.gds --report $(CASES_BUILD)/tm2_spacing_good.rpt > /dev/null
	status=0; $(CHECK_TM2_SPACING) $(CASES_BUILD)/tm2_spacing_bad.gds --report $(CASES_BUILD)/tm2_spacing_bad.rpt \
	    > /dev/null || status=$$?; test $$status -eq 1
	grep '^violations 2$$' $(CASES_BUILD)/tm2_spacing_bad.rpt

.PHONY: test-ir-levels-check
test-ir-levels-check:
	mkdir -p $(CASES_BUILD)
	status=0; $(CHECK_IR_LEVELS) -partition $(CHECKS_CASES)/ir_drop_partition.json -top $(CHECKS_CASES)/ir_drop_top.json \
	    -limit 3 -report $(CASES_BUILD)/ir_over.rpt > /dev/null || status=$$?; test $$status -eq 1
	grep '^rail VDD: .* = 3.200 %, over 3 %' $(CASES_BUILD)/ir_over.rpt
	status=0; $(CHECK_IR_LEVELS) -partition $(CHECKS_CASES)/ir_drop_partition.json \
	    -top $(CHECKS_CASES)/ir_drop_top_missing.json -limit 3 -report $(CASES_BUILD)/ir_missing.rpt \
	    2> $(CASES_BUILD)/ir_missing.err || status=$$?; test $$status -ne 0
	grep 'no drop in item drop/VSS' $(CASES_BUILD)/ir_missing.err

# PARTITION FILL TIMING
# Setup at the slow corner and hold at the fast corner of the routed partition, extracted with its wires alone
# and with every Metal5 fill square grounded, which bounds what the floating fill can add (scripts/fill_timing.sh).
FILL_TIMING_ENV = FILL_LEFS="$(QUAD_VIEW_LEFS)" FILL_RULES=$(QUAD_RC_RULES) FILL_SDC=$(QUAD_SDC) \
    FILL_LIBS_SLOW="$(QUAD_VIEW_LIBS_slow_1p08V_125C)" FILL_LIBS_FAST="$(QUAD_VIEW_LIBS_fast_1p32V_m40C)" \
    FILL_CAP_SLOW=$(QUAD_VIEW_CAP_slow_1p08V_125C) FILL_CAP_FAST=$(QUAD_VIEW_CAP_fast_1p32V_m40C) \
    FILL_RUN="openroad -exit -no_splash -threads 2 $(LUMI_ROOT)/scripts/fill_timing.tcl"
FILL_TIMING_CASES = $(CHECKS_BUILD)/cases/fill_timing

.PHONY: check-fill-timing-quad
check-fill-timing-quad:
	mkdir -p $(QUAD_REPORTS)
	$(FILL_TIMING_ENV) FILL_DEF=$(QUAD_RESULTS)/6_final.def FILL_DIR=$(CHECKS_BUILD)/fill_timing \
	    FILL_REPORT=$(QUAD_REPORTS)/fill_timing.rpt $(LUMI_ROOT)/scripts/fill_timing.sh

# The check must give 2 on the partition's DEF without its fill, and 1 with the slow corner's capacitance
# quadrupled, which no layout of this clock meets.
.PHONY: test-fill-timing-check
test-fill-timing-check:
	mkdir -p $(FILL_TIMING_CASES)
	sed '/^FILLS /,/^END FILLS/d' $(QUAD_RESULTS)/6_final.def > $(FILL_TIMING_CASES)/no_fill.def
	! grep -q '^FILLS ' $(FILL_TIMING_CASES)/no_fill.def
	status=0; $(FILL_TIMING_ENV) FILL_DEF=$(FILL_TIMING_CASES)/no_fill.def FILL_DIR=$(FILL_TIMING_CASES)/no_fill \
	    FILL_REPORT=$(FILL_TIMING_CASES)/no_fill.rpt $(LUMI_ROOT)/scripts/fill_timing.sh \
	    > $(FILL_TIMING_CASES)/no_fill.log 2>&1 || status=$$?; test $$status -eq 2
	grep -q "CAN'T RUN, no fill in" $(FILL_TIMING_CASES)/no_fill/slow_wires.log
	status=0; $(FILL_TIMING_ENV) FILL_CAP_SLOW=4.48 FILL_DEF=$(QUAD_RESULTS)/6_final.def \
	    FILL_DIR=$(FILL_TIMING_CASES)/heavy FILL_REPORT=$(FILL_TIMING_CASES)/heavy.rpt \
	    $(LUMI_ROOT)/scripts/fill_timing.sh > $(FILL_TIMING_CASES)/heavy.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q '^fill timing FAIL' $(FILL_TIMING_CASES)/heavy.rpt
	@echo "test-fill-timing-check: the check gave 2 without fill and 1 at four times the capacitance"

# SPARE AND REVISION TIE CASES
# Each case is written from the level's real DEF into build/tests and must fail for its own reason: a spare
# removed, a spare output driving a cell, a spare moved across the core, and a revision tie left out of the netlist.
ECO_CASES = $(BUILD)/tests/eco
SPARES_CASE = openroad -exit -no_splash $(LUMI_ROOT)/tests/cases/spares_check_cases.tcl

# $(1) level (QUAD or TOP), $(2) case, $(3) line the report must hold
define spares_case
	CASE=$(2) CASE_LEFS="$(ECO_$(1)_LEFS)" CASE_INPUT=$(ECO_$(1)_BUILD)/results/$(ECO_DEF_STAGE).def \
	    CASE_DEF=$(ECO_CASES)/$(1)_$(2).def $(if $(filter final,$(ECO_STAGE)),CASE_NETLIST=$(ECO_CASES)/$(1)_$(2).v) \
	    $(SPARES_CASE) > $(ECO_CASES)/$(1)_$(2).log 2>&1
	status=0; $(SPARES_$(1)_ENV) SPARES_DEF=$(ECO_CASES)/$(1)_$(2).def \
	    $(if $(filter final,$(ECO_STAGE)),SPARES_NETLIST=$(ECO_CASES)/$(1)_$(2).v) \
	    SPARES_REPORT=$(ECO_CASES)/$(1)_$(2).rpt $(CHECK_SPARES) > $(ECO_CASES)/$(1)_$(2)_check.log 2>&1 || status=$$?; \
	    test $$status -eq 1
	grep -E '$(3)' $(ECO_CASES)/$(1)_$(2).rpt

endef

.PHONY: test-spares-check
test-spares-check:
	mkdir -p $(ECO_CASES)
	$(call spares_case,QUAD,removed,^miss  moved removed since the tapcell stage: spare_[0-9]+_nand1 )
	$(call spares_case,QUAD,output,^miss  output spare_[0-9]+_nand0/Y drives spare_case_output to )
	$(call spares_case,QUAD,moved,^miss  moved spare_[0-9]+_xor0 moved from )
	$(if $(filter final,$(ECO_STAGE)),$(call spares_case,QUAD,far,^FAIL  coverage: worst ))
	$(call spares_case,TOP,removed,^miss  cluster spare_[0-9]+ lacks nand1)
	@echo "test-spares-check: the check failed on a removed, a connected and a moved spare and on a cell out of reach"

.PHONY: test-revision-ties-check
test-revision-ties-check:
	mkdir -p $(ECO_CASES)
	CASE_REMOVE='u_core.u_regs.u_metal_revision.g_bit[3].u_tie_lo' CASE_NETLIST=$(ECO_CASES)/revision_removed.v \
	    $(REVISION_CASE) > $(ECO_CASES)/revision_removed.log 2>&1
	status=0; $(REVISION_ENV) REVISION_NETLIST=$(ECO_CASES)/revision_removed.v REVISION_REPORT=$(ECO_CASES)/revision_removed.rpt \
	    $(CHECK_REVISION_TIES) > $(ECO_CASES)/revision_removed_check.log 2>&1 || status=$$?; test $$status -eq 1
	grep '^FAIL  bit 3: u_core.u_regs.u_metal_revision.g_bit\[3\].u_tie_lo is not in the netlist' \
	    $(ECO_CASES)/revision_removed.rpt
	@echo "test-revision-ties-check: the check failed on a tie pair without its tie-lo cell"

.PHONY: test-project-checks
test-project-checks: test-reset-state-check test-readout-time-check test-clock-net-check test-tm2-spacing-check \
    test-ir-levels-check test-scan-sim-check test-fill-density test-fill-keepout
	@echo "test-project-checks: every project check failed on its bad case"

