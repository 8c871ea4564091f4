# CHECKS OF METAL-ONLY CHANGE 1
# The project's own checks of the base run again on the changed top, reading its files in place of the base's.
# The base's placement-stage files and chain list still serve, since the change moves no cell.
ECO1_CASES = $(BUILD)/tests/eco1

# SPARE CELLS
# The spares that the change connected are judged as connected, and the others as in the base.
ECO1_SPARES_ENV = $(call spares_env,$(TOP_BUILD)) SPARES_STAGE=final SPARES_DEF=$(ECO1_DEF) \
    SPARES_NETLIST=$(ECO1_NETLIST) SPARES_LEFS="$(ECO_TOP_LEFS)" SPARES_AREA= SPARES_MIN_CLUSTERS=$(SPARES_TOP_CLUSTERS)

# $(1) used spares list, $(2) report, $(3) log
ECO1_SPARES_CHECK = $(ECO1_SPARES_ENV) SPARES_USED=$(1) SPARES_REPORT=$(2) $(CHECK_SPARES) > $(3) 2>&1

.PHONY: check-eco1-spares
check-eco1-spares:
	mkdir -p $(ECO1_REPORTS) $(ECO1_LOGS)
	test -s $(ECO1_USED_SPARES) || { echo "spares check: CAN'T RUN, no used spares in $(ECO1_USED_SPARES)"; exit 2; }
	$(call ECO1_SPARES_CHECK,$(ECO1_USED_SPARES),$(ECO1_REPORTS)/spares_check.rpt,$(ECO1_LOGS)/spares_check.log) \
	    || { status=$$?; grep -E '^(FAIL|miss)|CAN.T RUN' $(ECO1_LOGS)/spares_check.log | head -40; exit $$status; }
	grep -E '^(pass|note|PASS)' $(ECO1_REPORTS)/spares_check.rpt

# The check must fail with the used spare flop left off the list, with an unused gate added to it, and with a name
# that is no spare, and can't run without its list. Each list is written from the change's own.
ECO1_USED_FLOP = $(firstword $(shell grep -E '^spare_[0-9]+_ff[01]$$' $(ECO1_USED_SPARES) 2> /dev/null))
ECO1_UNUSED_GATE = $(patsubst %_ff0,%_nand1,$(patsubst %_ff1,%_nand1,$(ECO1_USED_FLOP)))

# $(1) case, $(2) line the report must hold
define eco1_spares_case
	status=0; $(call ECO1_SPARES_CHECK,$(ECO1_CASES)/$(1).txt,$(ECO1_CASES)/$(1).rpt,$(ECO1_CASES)/$(1).log) \
	    || status=$$?; test $$status -eq 1
	grep -E '$(2)' $(ECO1_CASES)/$(1).rpt

endef

.PHONY: test-eco1-spares-check
test-eco1-spares-check:
	mkdir -p $(ECO1_CASES)
	test -n "$(ECO1_USED_FLOP)" && ! grep -qx '$(ECO1_UNUSED_GATE)' $(ECO1_USED_SPARES)
	grep -vx '$(ECO1_USED_FLOP)' $(ECO1_USED_SPARES) > $(ECO1_CASES)/spares_unlisted.txt
	$(call eco1_spares_case,spares_unlisted,^miss  tie-off $(ECO1_USED_FLOP)/D on .*not a tie net)
	{ cat $(ECO1_USED_SPARES); echo $(ECO1_UNUSED_GATE); } > $(ECO1_CASES)/spares_unconnected.txt
	$(call eco1_spares_case,spares_unconnected,^miss  used $(ECO1_UNUSED_GATE)/Y drives nothing)
	grep -E '^miss  used $(ECO1_UNUSED_GATE)/A is still on the tie net' $(ECO1_CASES)/spares_unconnected.rpt
	{ cat $(ECO1_USED_SPARES); echo spare_case_unknown; } > $(ECO1_CASES)/spares_unknown.txt
	$(call eco1_spares_case,spares_unknown,^miss  used spare_case_unknown is listed. but is no spare)
	status=0; $(call ECO1_SPARES_CHECK,$(ECO1_CASES)/missing.txt,$(ECO1_CASES)/missing.rpt,$(ECO1_CASES)/missing.log) \
	    || status=$$?; test $$status -eq 2
	grep -q "CAN'T RUN, can't read the used spares list" $(ECO1_CASES)/missing.log
	@echo "test-eco1-spares-check: the check failed on an unlisted, an unconnected and an unknown spare"

# METAL REVISION TIES
# The expected revision is the VALUE of u_metal_revision in the patched RTL.
ECO1_REVISION_RTL = $(ECO1_SRC)/rtl/top/lumi_core_regs.v
ECO1_REVISION_VALUE = sed -n "/lumi_metal_revision *\#(/,/u_metal_revision/s/^ *\.VALUE *(8'd\([0-9]*\)).*/\1/p" \
    $(ECO1_REVISION_RTL)
ECO1_REVISION_READ = test -r $(ECO1_REVISION_RTL) && value=$$($(ECO1_REVISION_VALUE)) \
    && test "$$(wc -w <<< "$$value")" -eq 1 \
    || { echo "revision tie check: CAN'T RUN, no single VALUE of u_metal_revision in $(ECO1_REVISION_RTL)"; exit 2; }

# $(1) DEF, $(2) netlist, $(3) expected value, $(4) report, $(5) log
ECO1_REVISION_CHECK = $(REVISION_ENV) REVISION_DEF=$(1) REVISION_NETLIST=$(2) REVISION_VALUE=$(3) REVISION_REPORT=$(4) \
    $(CHECK_REVISION_TIES) > $(5) 2>&1

ECO1_REVISION_LOG = $(ECO1_LOGS)/revision_ties.log

.PHONY: check-eco1-revision-ties
check-eco1-revision-ties:
	mkdir -p $(ECO1_REPORTS) $(ECO1_LOGS)
	$(ECO1_REVISION_READ); \
	    $(call ECO1_REVISION_CHECK,$(ECO1_DEF),$(ECO1_NETLIST),$$value,$(ECO1_REPORTS)/revision_ties.rpt,$(ECO1_REVISION_LOG)) \
	    || { status=$$?; grep -E '^FAIL|CAN.T RUN' $(ECO1_REVISION_LOG); exit $$status; }
	grep -E '^(pass|PASS)' $(ECO1_REPORTS)/revision_ties.rpt

# The base's layout and netlist must fail at the changed revision, and the changed top at the base's. Without the
# patched RTL the check can't run.
# $(1) case, $(2) DEF, $(3) netlist, $(4) expected value, $(5) line the report must hold
define eco1_revision_case
	$(ECO1_REVISION_READ); status=0; \
	    $(call ECO1_REVISION_CHECK,$(2),$(3),$(4),$(ECO1_CASES)/$(1).rpt,$(ECO1_CASES)/$(1).log) || status=$$?; \
	    test $$status -eq 1 && grep "$(5)" $(ECO1_CASES)/$(1).rpt

endef

.PHONY: test-eco1-revision-ties-check
test-eco1-revision-ties-check:
	mkdir -p $(ECO1_CASES)
	$(ECO1_REVISION_READ); test $$value -ne 0
	$(call eco1_revision_case,revision_base,$(ECO1_BASE_DEF),$(TOP_RESULTS)/6_final.v,$$value,^FAIL  metal revision 0 .* $$value in)
	$(call eco1_revision_case,revision_changed,$(ECO1_DEF),$(ECO1_NETLIST),0,^FAIL  metal revision $$value .* 0 in the RTL)
	status=0; $(MAKE) --no-print-directory check-eco1-revision-ties ECO1_SRC=$(ECO1_CASES)/no_source \
	    > $(ECO1_CASES)/revision_no_source.log 2>&1 || status=$$?; test $$status -ne 0
	grep -q "CAN'T RUN, no single VALUE of u_metal_revision" $(ECO1_CASES)/revision_no_source.log
	@echo "test-eco1-revision-ties-check: the check failed on the base at the new revision and on the change at the old"

# SCAN
# The changed top's netlist is shifted against the base's chain order, which the change keeps. The used spare flop
# is named in the report as a functional flop outside the chains, and every other spare flop of the top must be idle.
.PHONY: scan-sim-eco1
scan-sim-eco1: SCAN_TOP_OPTIONS = -used_spares $(ECO1_USED_SPARES)
scan-sim-eco1:
	test -s $(ECO1_USED_SPARES) || { echo "scan_shift: CAN'T RUN, no used spares in $(ECO1_USED_SPARES)"; exit 2; }
	$(call SCAN_TOP,$(SCAN_BUILD)/eco1,$(ECO1_NETLIST))
	grep -E '^used spare flop|^idle spare flops' $(SCAN_BUILD)/eco1/scan_shift.rpt

# With the used flop left off the list and a name that the netlist lacks, both must be named as faults. The shift
# itself still passes.
.PHONY: test-eco1-scan-check
test-eco1-scan-check: SCAN_TOP_OPTIONS = -used_spares $(ECO1_CASES)/scan_unlisted.txt
test-eco1-scan-check:
	mkdir -p $(ECO1_CASES)
	test -n "$(ECO1_USED_FLOP)"
	{ grep -vx '$(ECO1_USED_FLOP)' $(ECO1_USED_SPARES); echo spare_case_unknown; } > $(ECO1_CASES)/scan_unlisted.txt
	status=0; $(call SCAN_TOP,$(ECO1_CASES)/scan_unlisted,$(ECO1_NETLIST)) > $(ECO1_CASES)/scan_unlisted.out \
	    || status=$$?; test $$status -eq 1
	grep 'SCAN TRACE FAIL the spare flop $(ECO1_USED_FLOP) is not listed as used, but its D is on ' \
	    $(ECO1_CASES)/scan_unlisted.out
	grep 'SCAN TRACE FAIL the used spare spare_case_unknown is not an instance of lumi_top' $(ECO1_CASES)/scan_unlisted.out
	grep -q '^SCAN CHECK PASS' $(ECO1_CASES)/scan_unlisted.out
	@echo "test-eco1-scan-check: the scan check failed on a used spare flop left off the list and on an unknown name"

# FLAT TIMING
# The changed top from its own sign-off export and extraction, with the partitions as for the base.
ECO1_FLAT_BUILD = $(BUILD)/flat_eco1
ECO1_FLAT_FILES = FLAT_TOP_PARASITICS=extracted FLAT_TOP_NETLIST=$(ECO1_SIGNOFF_OUT)/layout/final.v \
    $(foreach corner,slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C, \
        FLAT_TOP_SPEF_$(corner)=$(ECO1_SIGNOFF_OUT)/parasitics/$(corner).spef)

.PHONY: flat-timing-eco1
flat-timing-eco1:
	test -s $(ECO1_USED_SPARES) || { echo "flat timing: CAN'T RUN, no used spares in $(ECO1_USED_SPARES)"; exit 2; }
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(ECO1_FLAT_BUILD) $(ECO1_FLAT_FILES) \
	    FLAT_THROUGH="$(shell cat $(ECO1_USED_SPARES) 2> /dev/null)"

# IR DROP OF BOTH LEVELS
.PHONY: check-ir-levels-eco1
check-ir-levels-eco1:
	mkdir -p $(ECO1_REPORTS)
	$(CHECK_IR_LEVELS) -partition $(IR_CHECK_QUAD_REPORT) -top $(ECO1_SIGNOFF_OUT)/report.json -limit 3 \
	    -report $(ECO1_REPORTS)/ir_levels.rpt

# Both must give 2 where the changed top's sign-off output is missing, so that they never read the base's.
.PHONY: test-eco1-signoff-inputs
test-eco1-signoff-inputs:
	mkdir -p $(ECO1_CASES)/no_signoff
	status=0; $(MAKE) --no-print-directory flat-timing-eco1 ECO1_SIGNOFF_OUT=$(ECO1_CASES)/no_signoff \
	    ECO1_FLAT_BUILD=$(ECO1_CASES)/flat > $(ECO1_CASES)/flat_no_signoff.out 2>&1 || status=$$?; test $$status -ne 0
	grep "^FLAT TIMING CAN'T RUN" $(ECO1_CASES)/flat_no_signoff.out
	test $$(grep -c "CAN'T RUN, missing file $(ECO1_CASES)/no_signoff/" $(ECO1_CASES)/flat_no_signoff.out) -eq 6
	status=0; $(CHECK_IR_LEVELS) -partition $(IR_CHECK_QUAD_REPORT) -top $(ECO1_CASES)/no_signoff/report.json -limit 3 \
	    -report $(ECO1_CASES)/ir_no_signoff.rpt 2> $(ECO1_CASES)/ir_no_signoff.err || status=$$?; test $$status -eq 2
	grep "can't read $(ECO1_CASES)/no_signoff/report.json" $(ECO1_CASES)/ir_no_signoff.err
	@echo "test-eco1-signoff-inputs: flat timing and the IR sum could not run without the changed top's sign-off output"

# CLOCK REPORT
# The report estimates the wires of a database that is not wholly routed, which the changed top must never be, so
# estimated wires fail here.
# $(1) database, $(2) report, $(3) log
ECO1_CLOCK_REPORT = REPORT_DB=$(1) REPORT_FILE=$(2) $(TOP_CLOCK_REPORT) > $(3) 2>&1 \
    || { status=$$?; grep '^CLOCK' $(3); exit $$status; }; \
    grep '^CLOCK' $(3); \
    grep -q '^CLOCK clock .*, wires extracted,' $(3) \
    || { echo "CLOCK FAIL wires estimated, $(1) is not wholly routed"; exit 1; }

.PHONY: clock-report-eco1
clock-report-eco1:
	mkdir -p $(ECO1_REPORTS) $(ECO1_LOGS)
	$(call ECO1_CLOCK_REPORT,$(ECO1_DB),$(ECO1_REPORTS)/clock.rpt,$(ECO1_LOGS)/clock.log)

# The report must fail on a copy of the changed top whose used spare flop has lost its output wires.
ECO1_UNROUTED_CASE = $(PNR_RUN) $(LUMI_ROOT)/tests/cases/eco1_unrouted.tcl

.PHONY: test-eco1-clock-report-check
test-eco1-clock-report-check:
	mkdir -p $(ECO1_CASES)
	test -n "$(ECO1_USED_FLOP)"
	CASE_INPUT=$(ECO1_DB) CASE_INSTANCE=$(ECO1_USED_FLOP) CASE_OUTPUT=$(ECO1_CASES)/clock_unrouted.odb \
	    $(ECO1_UNROUTED_CASE) > $(ECO1_CASES)/clock_unrouted_case.log 2>&1
	status=0; ( $(call ECO1_CLOCK_REPORT,$(ECO1_CASES)/clock_unrouted.odb,$(ECO1_CASES)/clock.rpt,$(ECO1_CASES)/clock.log) ) \
	    > $(ECO1_CASES)/clock_unrouted.out || status=$$?; test $$status -eq 1
	grep 'CLOCK FAIL wires estimated' $(ECO1_CASES)/clock_unrouted.out
	@echo "test-eco1-clock-report-check: the clock report failed on a changed top with a net left unrouted"

# CHIP FILL
# $(1) filled GDS, $(2) report
ECO1_FILL_DENSITY = $(FILL_DENSITY) --threads $(FILL_THREADS) --report $(2) $(1)
ECO1_FILL_KEEPOUT = $(FILL_KEEPOUT) --report $(2) $(1)

.PHONY: check-eco1-fill-density
check-eco1-fill-density:
	mkdir -p $(ECO1_REPORTS)
	$(call ECO1_FILL_DENSITY,$(ECO1_FILLED_GDS),$(ECO1_REPORTS)/fill_density.rpt)

.PHONY: check-eco1-fill-keepout
check-eco1-fill-keepout:
	mkdir -p $(ECO1_REPORTS)
	$(call ECO1_FILL_KEEPOUT,$(ECO1_FILLED_GDS),$(ECO1_REPORTS)/fill_keepout.rpt)

# Both checks must fail on the bad dies of their own cases and can't run without the changed top's filled GDS.
.PHONY: test-eco1-fill-checks
test-eco1-fill-checks:
	mkdir -p $(ECO1_CASES)
	$(PYTHON_EXE) $(LUMI_ROOT)/tests/cases/fill_density_cases.py $(FILL_CASES)
	$(PYTHON_EXE) $(LUMI_ROOT)/tests/cases/fill_keepout_cases.py $(FILL_CASES)
	status=0; $(call ECO1_FILL_DENSITY,$(FILL_CASES)/fill_bad.gds,$(ECO1_CASES)/fill_density_bad.rpt) > /dev/null \
	    || status=$$?; test $$status -eq 1
	grep -q '^  Metal2 window 0.000 at (0, 0) under 0.25$$' $(ECO1_CASES)/fill_density_bad.rpt
	status=0; $(call ECO1_FILL_KEEPOUT,$(FILL_CASES)/keepout_bad.gds,$(ECO1_CASES)/fill_keepout_bad.rpt) > /dev/null \
	    || status=$$?; test $$status -eq 1
	grep -q '^Metal5 *1$$' $(ECO1_CASES)/fill_keepout_bad.rpt
	status=0; $(call ECO1_FILL_DENSITY,$(ECO1_CASES)/missing.gds,$(ECO1_CASES)/fill_density_missing.rpt) 2> /dev/null \
	    || status=$$?; test $$status -eq 2
	status=0; $(call ECO1_FILL_KEEPOUT,$(ECO1_CASES)/missing.gds,$(ECO1_CASES)/fill_keepout_missing.rpt) 2> /dev/null \
	    || status=$$?; test $$status -eq 2
	@echo "test-eco1-fill-checks: both fill checks failed on their bad dies and could not run without a GDS"

# ALL CHECKS OF THE CHANGE
.PHONY: eco1-checks
eco1-checks: check-eco1-spares check-eco1-revision-ties scan-sim-eco1 flat-timing-eco1 check-ir-levels-eco1 \
    clock-report-eco1 check-eco1-fill-density check-eco1-fill-keepout

.PHONY: test-eco1-checks
test-eco1-checks: test-eco1-spares-check test-eco1-revision-ties-check test-eco1-scan-check test-eco1-signoff-inputs \
    test-eco1-clock-report-check test-eco1-fill-checks
	@echo "test-eco1-checks: every check of the change failed on its bad case"
