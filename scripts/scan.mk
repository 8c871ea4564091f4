# SCAN SHIFT SIMULATION
# The netlist is shifted in four states from an unknown start with scan_en, test_mode and rst_n high, and each
# scan output must repeat its scan input exactly the chain's length later. The length comes from tracing the
# netlist and, for the partition, must equal the length that the layout flow reported after routing. Every flop
# must then hold the bit that its place in the chain order written at stitching gives it, and the traced order
# must be that order.
SCAN_BUILD = $(BUILD)/checks/scan
SCAN_TIMEOUT ?= 1200
SCAN_MARGIN ?= 256
SCAN_HOLDS = scan_en=1 test_mode=1 rst_n=1

# $(1) output folder, $(2) top module, $(3) netlists, $(4) Liberty, $(5) chains as IN:OUT, $(6) clock pins,
# $(7) held pins, $(8) other options
SCAN_SHIFT = tclsh $(LUMI_ROOT)/scripts/scan_shift.tcl -top $(2) $(addprefix -netlist ,$(3)) $(addprefix -lib ,$(4)) \
    $(addprefix -model ,$(CHECK_KIT_MODELS)) $(foreach chain,$(5),-chain '$(chain)') $(addprefix -clock ,$(6)) \
    $(addprefix -hold ,$(7)) -bench $(LUMI_ROOT)/tests/scan_shift_tb.sv -margin $(SCAN_MARGIN) \
    -timeout $(SCAN_TIMEOUT) -out $(1) $(8) -- $(call SIM_CHECK,$(1)/scan_shift.f,scan_shift_tb,1)

# LUMI_QUAD
SCAN_QUAD_NETLIST ?= $(QUAD_RESULTS)/6_final.v
SCAN_QUAD_REPORT ?= $(QUAD_BUILD)/logs/6_report.log
SCAN_QUAD_ORDER ?= $(QUAD_RESULTS)/scan_chains.txt
SCAN_QUAD_LIBS = $(KIT_LIB_SLOW) $(HIST_SRAM_LIB_SLOW)
SCAN_QUAD_CHAINS = scan_in[0]:scan_out[0] scan_in[1]:scan_out[1]
SCAN_QUAD = $(call SCAN_SHIFT,$(1),lumi_quad,$(2),$(SCAN_QUAD_LIBS),$(SCAN_QUAD_CHAINS),clk_core,$(SCAN_HOLDS), \
    -chain_report lumi_quad=$(SCAN_QUAD_REPORT) -order lumi_quad=$(SCAN_QUAD_ORDER))

.PHONY: scan-sim-quad
scan-sim-quad:
	$(call SCAN_QUAD,$(SCAN_BUILD)/quad,$(SCAN_QUAD_NETLIST))

# LUMI_TOP
# Chain i runs from pin i of the scan inputs (adc_ch00, then adc_ch01) through a top segment and partition i/2
# to pin i of the scan outputs (adc_ch02, then adc_ch03). The
# partitions are simulated from their own routed netlist, and every clock pin is pulsed as one shift clock.
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SCAN_TOP_QUAD_NETLIST ?= $(QUAD_VIEWS)/lumi_quad.v
SCAN_TOP_ORDER ?= $(TOP_RESULTS)/scan_chains.txt
SCAN_TOP_LIBS = $(KIT_LIB_SLOW) $(KIT_IO_LIB_SLOW) $(TOP_SRAM_LIB_SLOW) $(HIST_SRAM_LIB_SLOW)
SCAN_TOP_CHAINS = adc_ch00[0]:adc_ch02[0] adc_ch00[1]:adc_ch02[1] adc_ch00[2]:adc_ch02[2] \
    adc_ch00[3]:adc_ch02[3] adc_ch01[0]:adc_ch03[0] adc_ch01[1]:adc_ch03[1] adc_ch01[2]:adc_ch03[2] \
    adc_ch01[3]:adc_ch03[3]
SCAN_TOP_CLOCKS = clk_core adc_clk spi_sck
SCAN_TOP_OPTIONS ?=

SCAN_TOP = $(call SCAN_SHIFT,$(1),lumi_top,$(2) $(SCAN_TOP_QUAD_NETLIST),$(SCAN_TOP_LIBS),$(SCAN_TOP_CHAINS), \
    $(SCAN_TOP_CLOCKS),$(SCAN_HOLDS) spi_cs_n=1,-chain_report lumi_quad=$(SCAN_QUAD_REPORT) \
    -order lumi_top=$(SCAN_TOP_ORDER) -order lumi_quad=$(SCAN_QUAD_ORDER) $(SCAN_TOP_OPTIONS))

.PHONY: scan-sim-top
scan-sim-top:
	$(call SCAN_TOP,$(SCAN_BUILD)/top,$(SCAN_TOP_NETLIST))

# BAD NETLISTS
# Copies of the routed partition are made at test time: one with chain 0 cut open, one with the scan inputs of two
# of its flops swapped, and one with two of its flops exchanged in place, which keeps the chain's length. Copies of
# the routed top have chain 0 cut open inside its top segment, or two flops of that segment exchanged. The check
# must fail on each, in the simulation and in the trace, and a run that can't start (exit code 2) does not count.
# On an exchange the flush still passes and the flow's lengths still agree, so exactly the two flops must be named.
# The top has no flow report of whole chain lengths, so its cut chain has no expected length, and the simulation
# must find no delay at which it repeats its input.
SCAN_CASES = $(SCAN_BUILD)/cases

# $(1) check, $(2) case
define scan_case
	status=0; $(call $(1),$(SCAN_CASES)/$(2),$(SCAN_CASES)/$(2).v) > $(SCAN_CASES)/$(2).out || status=$$?; \
	    test $$status -eq 1
endef

# $(1) case
define scan_exchange_named
	grep 'SCAN TRACE FAIL chain 0 order differs from the list at 2 places' $(SCAN_CASES)/$(1).out
	test $$(grep -c 'SCAN TRACE FAIL' $(SCAN_CASES)/$(1).out) -eq 1
	grep 'SCAN CHECK FAIL chain 0 .*: 2 of [0-9]* listed flops hold a wrong or unknown bit' $(SCAN_CASES)/$(1).out
	test $$(grep -c 'SCAN CHECK FAIL chain' $(SCAN_CASES)/$(1).out) -eq 1
	while read -r flop; do grep -F "SCAN FLOP FAIL $$flop (chain 0," $(SCAN_CASES)/$(1).out; done \
	    < $(SCAN_CASES)/$(1).flops
	test $$(grep -c 'SCAN FLOP FAIL' $(SCAN_CASES)/$(1).out) -eq 2
	grep 'SCAN CHECK chain 0 .* 0 unknown, 0 wrong$$' $(SCAN_CASES)/$(1).out
endef

.PHONY: test-scan-sim-check
test-scan-sim-check:
	mkdir -p $(SCAN_CASES)
	tclsh $(CHECKS_CASES)/scan_chain_cases.tcl $(SCAN_QUAD_NETLIST) $(SCAN_CASES)
	$(call scan_case,SCAN_QUAD,scan_cut)
	grep 'SCAN CHECK FAIL chain 0 .* [1-9][0-9]* unknown' $(SCAN_CASES)/scan_cut.out
	grep 'SCAN TRACE FAIL chain 0 breaks after' $(SCAN_CASES)/scan_cut.out
	$(call scan_case,SCAN_QUAD,scan_swap)
	grep 'SCAN CHECK chain 0 .* repeats its input after [0-9]* cycles' $(SCAN_CASES)/scan_swap.out
	grep 'SCAN TRACE FAIL chain 0 has [0-9]* flops in the netlist, the flow reported' $(SCAN_CASES)/scan_swap.out
	$(call scan_case,SCAN_QUAD,scan_order)
	$(call scan_exchange_named,scan_order)
	@echo "test-scan-sim-check: the scan shift simulation failed on all three bad partition netlists"

# The top's cases need the routed top, which CI does not build.
.PHONY: test-scan-sim-check-top
test-scan-sim-check-top:
	mkdir -p $(SCAN_CASES)
	tclsh $(CHECKS_CASES)/scan_top_cases.tcl $(SCAN_TOP_NETLIST) $(SCAN_CASES)
	$(call scan_case,SCAN_TOP,scan_top_cut)
	grep 'SCAN CHECK chain 0 .* repeats its input at no delay' $(SCAN_CASES)/scan_top_cut.out
	grep 'SCAN TRACE FAIL chain 0 breaks after' $(SCAN_CASES)/scan_top_cut.out
	$(call scan_case,SCAN_TOP,scan_top_order)
	$(call scan_exchange_named,scan_top_order)
	@echo "test-scan-sim-check-top: the scan shift simulation failed on both bad top netlists"
