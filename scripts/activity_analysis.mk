# POWER ACTIVITY ANALYSIS
# Reads the sign-off runs, final netlists and parasitics of a build (ANALYSIS_BUILD, which these targets only read)
# and writes every result under ANALYSIS_OUT. The partition's and the top's workload runs are repeated on
# the RTL with a value change dump, for the toggles that the sign-off activity averages away.
ANALYSIS_BUILD ?= $(BUILD)
ANALYSIS_OUT ?= $(BUILD)/analysis
ANALYSIS_SIGNOFF = $(ANALYSIS_BUILD)/signoff
ANALYSIS_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ANALYSIS_SRAM_LIB = $(KIT)/sg13g2_sram/lib
ACTIVITY_REPORT = $(PYTHON_EXE) $(LUMI_ROOT)/scripts/activity_report.py
WAVEFORM_TOGGLES = $(PYTHON_EXE) $(LUMI_ROOT)/scripts/waveform_toggles.py
CLOCK_ARM_POWER = $(PYTHON_EXE) $(LUMI_ROOT)/scripts/clock_arm_power.py

# Spares stay clocked for later changes, and synchronizer stages must see every edge.
ANALYSIS_KEEP = 'spare flops' 'scan hops' '*_sync'

# Crossings per core cycle in operation (40.08 MHz over 100.2 MHz), and the lane and histogram toggles per crossing
# of the top's workload (channels drawn as a luminometer sees them) against the partition's, from the two waveform
# reports (151 to 189 in the four partitions, 169 on average, against 319)
ANALYSIS_CROSSING_RATE = 0.4
ANALYSIS_TOGGLE_SCALE = 0.53

# One clock gate, the mean of the partition's own gates in its instance power
ANALYSIS_GATE_UW = 1.71

# PARTITION
QUAD_ACTIVITY_ARGS = --level lumi_quad --activity $(ANALYSIS_SIGNOFF)/lumi_quad/activity/activity.tcl \
    --instances $(ANALYSIS_SIGNOFF)/lumi_quad/power/instances.tsv --report $(ANALYSIS_SIGNOFF)/lumi_quad/report.json \
    --netlist $(ANALYSIS_BUILD)/lumi_quad/results/6_final.v --liberty $(ANALYSIS_LIBERTY) \
    --sram-liberty $(ANALYSIS_SRAM_LIB)/$(HIST_SRAM)_typ_1p20V_25C.lib --clock clk_core --valid smp_valid \
    --data-pins 'smp_code*' --data-clock clk_core --lanes '*u_lane_even' '*u_lane_odd' '*u_divider' \
    --sram-need $(HIST_SRAM):A:2:0 --sram-need $(HIST_SRAM):B:0:2 \
    --crossing-rate $(ANALYSIS_CROSSING_RATE) --keep $(ANALYSIS_KEEP)

.PHONY: analysis-activity-quad
analysis-activity-quad:
	mkdir -p $(ANALYSIS_OUT)
	$(ACTIVITY_REPORT) $(QUAD_ACTIVITY_ARGS) --toggle-scale $(ANALYSIS_TOGGLE_SCALE) \
	    --registers $(ANALYSIS_OUT)/quad_registers.tsv --out $(ANALYSIS_OUT)/activity_quad.txt

# TOP
# The pedestal and noise ranges are those the top's testbench draws for each channel.
TOP_SRAM_CELL = RM_IHPSG13_1P_1024x64_c2_bm_bist
TOP_ACTIVITY_ARGS = --level lumi_top --activity $(ANALYSIS_SIGNOFF)/lumi_top/activity/activity.tcl \
    --instances $(ANALYSIS_SIGNOFF)/lumi_top/power/instances.tsv \
    --report $(ANALYSIS_SIGNOFF)/lumi_top/report.json --netlist $(ANALYSIS_BUILD)/lumi_top/results/6_final.v \
    --liberty $(ANALYSIS_LIBERTY) --sram-liberty $(ANALYSIS_SRAM_LIB)/$(TOP_SRAM_CELL)_typ_1p20V_25C.lib \
    --clock clk_core --clock adc_clk --clock spi_sck --valid u_quad0.smp_valid --data-pins 'adc_ch*' \
    --data-clock adc_clk --sram-need $(TOP_SRAM_CELL):A:0.125:0.125 \
    --crossing-rate $(ANALYSIS_CROSSING_RATE) --pedestal-model 20 90 1 4 --keep $(ANALYSIS_KEEP)

.PHONY: analysis-activity-top
analysis-activity-top:
	mkdir -p $(ANALYSIS_OUT)
	$(ACTIVITY_REPORT) $(TOP_ACTIVITY_ARGS) --registers $(ANALYSIS_OUT)/top_registers.tsv \
	    --out $(ANALYSIS_OUT)/activity_top.txt

# WORKLOAD RUNS ON THE RTL
# Each run takes the plusargs of the design description's workload run, and must pass and repeat the figures that
# sign-off's run of the same plusargs printed on the final netlist.
ANALYSIS_SIM = $(ANALYSIS_OUT)/sim
QUAD_WAVES_BENCH = $(addprefix $(LUMI_ROOT)/tb/,lumi_model_pkg.sv lumi_quad_tb.sv)
TOP_WAVES_BENCH = $(addprefix $(LUMI_ROOT)/tb/,lumi_model_pkg.sv lumi_top_tb.sv)
workload_plusargs = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["plusargs"][0])' $(1))

# $(1) name, $(2) file list, $(3) testbench top, $(4) sign-off folder of the level, $(5) design description
define waves_run
	$(call SIM_CHECK,$(2),$(3),1) $(call SIM_WAVES,$(ANALYSIS_SIM)/$(1).vcd) $(call workload_plusargs,$(5)) \
	    > $(ANALYSIS_SIM)/$(1).log 2>&1 || { tail -20 $(ANALYSIS_SIM)/$(1).log; exit 1; }
	grep -q '^BENCH PASS' $(ANALYSIS_SIM)/$(1).log
	diff <(grep '^FIGURE' $(ANALYSIS_SIM)/$(1).log) <(grep '^FIGURE' $(4)/activity/run.log)
endef

.PHONY: analysis-waves-quad
analysis-waves-quad: analysis-activity-quad
	$(call write_sim_list,$(ANALYSIS_SIM)/quad.f,$(QUAD_RTL),$(QUAD_WAVES_BENCH))
	$(call waves_run,quad,$(ANALYSIS_SIM)/quad.f,lumi_quad_tb,$(ANALYSIS_SIGNOFF)/lumi_quad,$(LUMI_ROOT)/designs/lumi_quad.json)
	$(WAVEFORM_TOGGLES) --vcd $(ANALYSIS_SIM)/quad.vcd --registers $(ANALYSIS_OUT)/quad_registers.tsv \
	    --scope lumi_quad_tb.dut --gate-uw $(ANALYSIS_GATE_UW) --noise 6 --same-run \
	    --out $(ANALYSIS_OUT)/waves_quad.txt

# The partitions of the top's run take the same flop table, since their instance names are the partition's.
.PHONY: analysis-waves-top
analysis-waves-top: analysis-activity-quad
	$(call write_sim_list,$(ANALYSIS_SIM)/top.f,$(CHECK_RTL),$(TOP_WAVES_BENCH))
	$(call waves_run,top,$(ANALYSIS_SIM)/top.f,lumi_top_tb,$(ANALYSIS_SIGNOFF)/lumi_top,$(LUMI_ROOT)/design.json)
	for quad in 0 1 2 3; do \
	    $(WAVEFORM_TOGGLES) --vcd $(ANALYSIS_SIM)/top.vcd --registers $(ANALYSIS_OUT)/quad_registers.tsv \
	        --scope lumi_top_tb.dut.u_quad$$quad --gate-uw $(ANALYSIS_GATE_UW) --noise 4 \
	        --out $(ANALYSIS_OUT)/waves_top_quad$$quad.txt || exit 1; \
	done

# NORTH CLOCK ARM
.PHONY: analysis-clock-arm
analysis-clock-arm:
	mkdir -p $(ANALYSIS_OUT)
	$(CLOCK_ARM_POWER) --spef $(ANALYSIS_SIGNOFF)/lumi_top/parasitics/typ_1p20V_25C.spef \
	    --netlist $(ANALYSIS_BUILD)/lumi_top/results/6_final.v \
	    --instances $(ANALYSIS_SIGNOFF)/lumi_top/power/instances.tsv --liberty $(ANALYSIS_LIBERTY) \
	    --pad u_pad_clk_core --volts 1.2 --mhz 100.2 --out $(ANALYSIS_OUT)/clock_arm.txt

.PHONY: activity-analysis
activity-analysis: analysis-activity-quad analysis-activity-top analysis-waves-quad analysis-waves-top analysis-clock-arm

# BAD CASES
# The activity reader must stop at an unparsed line and at a missing input, and the waveform reader at an unparsed
# value line, which is written after the header of the partition's dump.
ACTIVITY_CASES = $(ANALYSIS_OUT)/cases

.PHONY: test-activity-analysis
test-activity-analysis: analysis-waves-quad
	mkdir -p $(ACTIVITY_CASES)
	status=0; $(ACTIVITY_REPORT) $(QUAD_ACTIVITY_ARGS) --activity $(LUMI_ROOT)/tests/cases/activity_bad.tcl \
	    --out $(ACTIVITY_CASES)/activity_bad.txt 2> $(ACTIVITY_CASES)/activity_bad.err || status=$$?; \
	    test $$status -eq 1
	grep 'activity_bad.tcl:4: unparsed line' $(ACTIVITY_CASES)/activity_bad.err
	status=0; $(ACTIVITY_REPORT) $(QUAD_ACTIVITY_ARGS) --instances $(ACTIVITY_CASES)/missing.tsv \
	    --out $(ACTIVITY_CASES)/activity_missing.txt 2> $(ACTIVITY_CASES)/activity_missing.err || status=$$?; \
	    test $$status -eq 1
	grep 'No such file or directory: .*missing.tsv' $(ACTIVITY_CASES)/activity_missing.err
	sed -n '1,/enddefinitions/p' $(ANALYSIS_SIM)/quad.vcd > $(ACTIVITY_CASES)/waves_bad.vcd
	printf '#0\n1d\n#500\nq0d\n' >> $(ACTIVITY_CASES)/waves_bad.vcd
	status=0; $(WAVEFORM_TOGGLES) --vcd $(ACTIVITY_CASES)/waves_bad.vcd --registers $(ANALYSIS_OUT)/quad_registers.tsv \
	    --gate-uw $(ANALYSIS_GATE_UW) --out $(ACTIVITY_CASES)/waves_bad.txt 2> $(ACTIVITY_CASES)/waves_bad.err \
	    || status=$$?; test $$status -eq 1
	grep 'unparsed value line after the header: q0d' $(ACTIVITY_CASES)/waves_bad.err
	@echo "test-activity-analysis: both readers failed on their bad cases"
