# FLAT TIMING
# The top and its four partition copies are timed as one netlist in sta, each level with its own parasitics, in one
# session per mode and corner: setup at the slow corner, hold at the fast one and the clock pins' slew at the
# typical one, against the specification's 150 ps. Until the top is routed,
# FLAT_TOP_PARASITICS=estimated takes the top's wires from its placement, which no result may stand on.
FLAT_BUILD = $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_TOP_PARASITICS ?= extracted
FLAT_UNANNOTATED_LIMIT ?= 10
FLAT_PATHS ?= 10
FLAT_SDC ?= $(TOP_SDC)
FLAT_THROUGH ?=
FLAT_MODES = func shift
FLAT_SESSIONS = slow_1p08V_125C:setup fast_1p32V_m40C:hold
ifneq ($(FLAT_TOP_PARASITICS),estimated)
FLAT_SESSIONS += typ_1p20V_25C:slew
endif
FLAT_CLOCK_SLEW_LIMIT = 0.150
FLAT_STA = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(LUMI_ROOT)/scripts/flat_timing.tcl

# LIBERTY
FLAT_LIBS_slow_1p08V_125C = $(QUAD_VIEW_LIBS_slow_1p08V_125C) $(KIT_IO_LIB_SLOW) $(TOP_SRAM_LIB_SLOW)
FLAT_LIBS_fast_1p32V_m40C = $(QUAD_VIEW_LIBS_fast_1p32V_m40C) \
    $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(KIT)/sg13g2_sram/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib
FLAT_LIBS_typ_1p20V_25C = $(QUAD_VIEW_LIBS_typ_1p20V_25C) \
    $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(KIT)/sg13g2_sram/lib/$(TOP_SRAM)_typ_1p20V_25C.lib

# PARTITION
# Sign-off's own export and extraction of the partition are taken when both corners are there and newer than the
# routed layout, else the flow's, always as a pair.
SIGNOFF_QUAD = $(BUILD)/signoff/lumi_quad
FLAT_SIGNOFF_QUAD_FILES = $(SIGNOFF_QUAD)/layout/final.v $(foreach session,$(FLAT_SESSIONS), \
    $(SIGNOFF_QUAD)/parasitics/$(word 1,$(subst :, ,$(session))).spef)
FLAT_SIGNOFF_QUAD_CURRENT := $(shell for file in $(FLAT_SIGNOFF_QUAD_FILES); do \
    test $$file -nt $(QUAD_RESULTS)/6_final.def || exit 0; done; echo yes)
ifeq ($(FLAT_SIGNOFF_QUAD_CURRENT),yes)
FLAT_QUAD_NETLIST = $(SIGNOFF_QUAD)/layout/final.v
flat_quad_spef = $(SIGNOFF_QUAD)/parasitics/$(1).spef
else
FLAT_QUAD_NETLIST = $(QUAD_RESULTS)/6_final.v
flat_quad_spef = $(QUAD_VIEWS)/lumi_quad_$(1).spef
endif

# TOP
# Routed, the top is read from sign-off's export and extraction, or from the files named in FLAT_TOP_NETLIST and
# FLAT_TOP_SPEF_<corner>. Placed, its netlist is written from the placed DEF and its wires are estimated, with the
# capacitance scaled for each corner as the partition's views are.
SIGNOFF_TOP = $(BUILD)/signoff/lumi_top
FLAT_TOP_DEF ?= $(TOP_RESULTS)/3_5_place_dp.def
FLAT_ESTIMATE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(KIT_CELL_LEF) \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
    $(TOP_SRAM_LEF) $(TOP_QUAD_VIEWS)/lumi_quad.lef
FLAT_ESTIMATE_CORNERS = slow_1p08V_125C $(QUAD_VIEW_CAP_slow_1p08V_125C) fast_1p32V_m40C $(QUAD_VIEW_CAP_fast_1p32V_m40C)
ifeq ($(FLAT_TOP_PARASITICS),estimated)
FLAT_TOP_NETLIST := $(FLAT_BUILD)/lumi_top_placed.v
flat_top_spef = $(FLAT_BUILD)/lumi_top_$(1).spef
else
FLAT_TOP_NETLIST ?= $(SIGNOFF_TOP)/layout/final.v
FLAT_TOP_SPEF_slow_1p08V_125C ?= $(SIGNOFF_TOP)/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_fast_1p32V_m40C ?= $(SIGNOFF_TOP)/parasitics/fast_1p32V_m40C.spef
FLAT_TOP_SPEF_typ_1p20V_25C ?= $(SIGNOFF_TOP)/parasitics/typ_1p20V_25C.spef
flat_top_spef = $(FLAT_TOP_SPEF_$(1))
endif

.PHONY: flat-parasitics-top
flat-parasitics-top:
	mkdir -p $(FLAT_BUILD)
ifeq ($(FLAT_TOP_PARASITICS),estimated)
	ESTIMATE_LEFS="$(FLAT_ESTIMATE_LEFS)" ESTIMATE_LIBS="$(FLAT_LIBS_slow_1p08V_125C)" ESTIMATE_DEF=$(FLAT_TOP_DEF) \
	    ESTIMATE_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl ESTIMATE_NETLIST=$(FLAT_TOP_NETLIST) \
	    ESTIMATE_SPEF=$(FLAT_BUILD)/lumi_top_CORNER.spef ESTIMATE_CORNERS="$(FLAT_ESTIMATE_CORNERS)" \
	    openroad -exit -no_splash -threads $(FLAT_THREADS) $(LUMI_ROOT)/scripts/estimate_top_parasitics.tcl \
	    > $(FLAT_BUILD)/estimate.log 2>&1 || { tail -20 $(FLAT_BUILD)/estimate.log; exit 2; }
endif

# SESSIONS
FLAT_ENV = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) FLAT_THROUGH="$(FLAT_THROUGH)" \
    FLAT_QUAD_NETLIST=$(FLAT_QUAD_NETLIST) FLAT_QUADS="u_quad0 u_quad1 u_quad2 u_quad3" \
    FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_PATHS=$(FLAT_PATHS) FLAT_CLOCK_SLEW_LIMIT=$(FLAT_CLOCK_SLEW_LIMIT)

# $(1) mode, $(2) corner, $(3) check, $(4) output name, $(5) constraints, $(6) other settings
FLAT_SESSION = $(FLAT_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECK=$(3) FLAT_SDC=$(5) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
    FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) FLAT_QUAD_SPEF=$(call flat_quad_spef,$(2)) \
    FLAT_REPORT=$(FLAT_BUILD)/$(4).rpt $(6) $(FLAT_STA) > $(FLAT_BUILD)/$(4).log 2>&1

# $(1) mode, $(2) corner, $(3) check
define flat_run
	@status=0; $(call FLAT_SESSION,$(1),$(2),$(3),$(1)_$(2),$(FLAT_SDC)) || status=$$?; \
	    grep '^FLAT ' $(FLAT_BUILD)/$(1)_$(2).log || tail -5 $(FLAT_BUILD)/$(1)_$(2).log; \
	    echo $$status >> $(FLAT_BUILD)/status

endef

# Every session runs before the target fails. Its last line gives the verdict: FAIL for a violation, and CAN'T RUN
# where a session stopped, crashed or found a file missing.
.PHONY: flat-timing
flat-timing: flat-parasitics-top
	rm -f $(FLAT_BUILD)/status
	$(foreach mode,$(FLAT_MODES),$(foreach session,$(FLAT_SESSIONS),$(call flat_run,$(mode),$(word 1,$(subst :, ,$(session))),$(word 2,$(subst :, ,$(session))))))
	@worst=$$(sort -n $(FLAT_BUILD)/status | tail -1); \
	    test "$$(wc -l < $(FLAT_BUILD)/status)" -eq $(words $(foreach mode,$(FLAT_MODES),$(FLAT_SESSIONS))) || worst=2; \
	    verdict=PASS; \
	    if [ $$worst -eq 1 ]; then verdict=FAIL; elif [ $$worst -gt 1 ]; then worst=2; verdict="CAN'T RUN"; fi; \
	    if [ "$(FLAT_TOP_PARASITICS)" = estimated ]; then \
	        echo "FLAT TIMING $$verdict WITH ESTIMATED TOP PARASITICS, not a final result"; \
	    else \
	        echo "FLAT TIMING $$verdict"; \
	    fi; \
	    exit $$worst

# BAD INPUTS
# Copies of the inputs are spoiled at test time: the constraints with clk_core at 5 ns, the top's parasitics cut to
# their first half, and a partition's parasitics missing, and the slew check runs once more with a limit of 20 ps.
# Each must fail for its own reason, with status 1 for a violation and 2 for a missing file. The clock case must
# miss by a whole nanosecond at least, since the placed top may already miss by less.
FLAT_CASES = $(FLAT_BUILD)/cases
FLAT_CASE_TOP_SPEF = $(call flat_top_spef,slow_1p08V_125C)

# $(1) case, $(2) constraints, $(3) other settings, $(4) expected status
define flat_case
	status=0; $(call FLAT_SESSION,func,slow_1p08V_125C,setup,cases/$(1),$(2),$(3)) || status=$$?; \
	    grep '^FLAT ' $(FLAT_CASES)/$(1).log; test $$status -eq $(4)
endef

.PHONY: test-flat-timing-check
test-flat-timing-check: flat-parasitics-top
	mkdir -p $(FLAT_CASES)
	sed 's/^\( *set core_period\) 9\.98$$/\1 5.0/' $(FLAT_SDC) > $(FLAT_CASES)/fast_clock.sdc
	grep -q '^ *set core_period 5.0$$' $(FLAT_CASES)/fast_clock.sdc
	$(call flat_case,fast_clock,$(FLAT_CASES)/fast_clock.sdc,,1)
	grep -q '^FLAT func slow_1p08V_125C setup: worst setup slack -[1-9][0-9]*\.' $(FLAT_CASES)/fast_clock.log
	nets=$$(grep -c '^\*D_NET' $(FLAT_CASE_TOP_SPEF)); \
	    awk -v keep=$$((nets / 2)) '/^\*D_NET/ { count++ } count > keep { exit } { print }' $(FLAT_CASE_TOP_SPEF) \
	    > $(FLAT_CASES)/half_top.spef
	$(call flat_case,half_top,$(FLAT_SDC),FLAT_TOP_SPEF=$(FLAT_CASES)/half_top.spef,1)
	count=$$(sed -n 's/^FLAT func slow_1p08V_125C setup: \([0-9]*\) unannotated drivers with loads.*/\1/p' \
	    $(FLAT_CASES)/half_top.log); test "$$count" -gt $(FLAT_UNANNOTATED_LIMIT)
	$(call flat_case,missing_spef,$(FLAT_SDC),FLAT_QUAD_SPEF=$(FLAT_CASES)/missing.spef,2)
	grep -q "^FLAT func slow_1p08V_125C setup: CAN'T RUN, missing file .*/missing.spef" $(FLAT_CASES)/missing_spef.log
	status=0; $(call FLAT_SESSION,func,typ_1p20V_25C,slew,cases/tight_slew,$(FLAT_SDC),FLAT_CLOCK_SLEW_LIMIT=0.020) \
	    || status=$$?; grep '^FLAT ' $(FLAT_CASES)/tight_slew.log; test $$status -eq 1
	grep -q '^FLAT func typ_1p20V_25C slew: [1-9][0-9]* clock pins over the limit' $(FLAT_CASES)/tight_slew.log
	@echo "test-flat-timing-check: the flat timing check failed on each bad input"
