# TOP FILL TIMING
# Setup at the slow corner and hold at the fast corner of the routed top, extracted with its wires alone and with
# its database fill and the metal squares of its chip fill grounded (scripts/fill_timing.sh). The chip fill is
# read from the filled GDS, since no DEF holds it. The partitions are timed through their own views, and their fill
# has its own bound (check-fill-timing-quad).
FILL_TIMING_TOP_LIBS_slow_1p08V_125C = $(KIT_LIB_SLOW) $(KIT_IO_LIB_SLOW) $(TOP_SRAM_LIB_SLOW) \
    $(QUAD_VIEWS)/lumi_quad_slow_1p08V_125C.lib
FILL_TIMING_TOP_LIBS_fast_1p32V_m40C = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(KIT)/sg13g2_sram/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib \
    $(QUAD_VIEWS)/lumi_quad_fast_1p32V_m40C.lib
FILL_TIMING_TOP_ENV = FILL_LEVEL=top FILL_LEFS="$(HANDOFF_TOP_LEFS)" FILL_RULES=$(QUAD_RC_RULES) FILL_SDC=$(TOP_SDC) \
    FILL_LIBS_SLOW="$(FILL_TIMING_TOP_LIBS_slow_1p08V_125C)" FILL_LIBS_FAST="$(FILL_TIMING_TOP_LIBS_fast_1p32V_m40C)" \
    FILL_CAP_SLOW=$(QUAD_VIEW_CAP_slow_1p08V_125C) FILL_CAP_FAST=$(QUAD_VIEW_CAP_fast_1p32V_m40C) \
    FILL_GROUPS="clk_core clk_axi clk_adc clk_spi" \
    FILL_GDS_RUN="$(PYTHON_EXE) $(LUMI_ROOT)/flow/lumi_top/fill_squares.py" \
    FILL_RUN="openroad -exit -no_splash -threads 1 $(LUMI_ROOT)/scripts/fill_timing.tcl"

# $(1) DEF, $(2) filled GDS, $(3) work folder, $(4) report, $(5) other settings
FILL_TIMING_TOP = $(FILL_TIMING_TOP_ENV) FILL_DEF=$(1) FILL_GDS=$(2) FILL_DIR=$(3) FILL_REPORT=$(4) $(5) \
    $(LUMI_ROOT)/scripts/fill_timing.sh

.PHONY: check-fill-timing-top
check-fill-timing-top:
	mkdir -p $(TOP_REPORTS)
	$(call FILL_TIMING_TOP,$(TOP_RESULTS)/6_final.def,$(TOP_RESULTS)/6_final_filled.gds,$(CHECKS_BUILD)/fill_timing_top,$(TOP_REPORTS)/fill_timing.rpt)

# BAD INPUTS
# The check must give 1 with the slow corner's capacitance quadrupled, and 2 on a missing GDS and on the GDS from
# before the chip fill, which holds no square to ground.
FILL_TIMING_TOP_CASES = $(CHECKS_BUILD)/cases/fill_timing_top

# $(1) case, $(2) filled GDS, $(3) other settings, $(4) expected status
define fill_timing_top_case
	status=0; $(call FILL_TIMING_TOP,$(TOP_RESULTS)/6_final.def,$(2),$(FILL_TIMING_TOP_CASES)/$(1),$(FILL_TIMING_TOP_CASES)/$(1).rpt,$(3)) \
	    > $(FILL_TIMING_TOP_CASES)/$(1).log 2>&1 || status=$$?; \
	    test $$status -eq $(4) || { tail -5 $(FILL_TIMING_TOP_CASES)/$(1).log; exit 1; }
endef

.PHONY: test-fill-timing-top-check
test-fill-timing-top-check:
	mkdir -p $(FILL_TIMING_TOP_CASES)
	$(call fill_timing_top_case,missing_gds,$(FILL_TIMING_TOP_CASES)/missing.gds,,2)
	grep -q 'fill_squares: cannot run: Unable to open file: .*/missing.gds' $(FILL_TIMING_TOP_CASES)/missing_gds.log
	$(call fill_timing_top_case,unfilled_gds,$(TOP_RESULTS)/6_final.gds,,2)
	grep -q 'fill_squares: cannot run: no Metal1 fill (8/22) in the top cell lumi_top' \
	    $(FILL_TIMING_TOP_CASES)/unfilled_gds.log
	$(call fill_timing_top_case,heavy,$(TOP_RESULTS)/6_final_filled.gds,FILL_CAP_SLOW=4.48,1)
	grep -q '^fill timing FAIL' $(FILL_TIMING_TOP_CASES)/heavy.rpt
	@echo "test-fill-timing-top-check: the check gave 2 on a missing and an unfilled GDS and 1 at four times the capacitance"
