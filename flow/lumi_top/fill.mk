# CHIP FILL
# The routed top gets its own Activ, GatPoly and metal fill in its top cell. The density check that follows is the
# project's quick estimate of the kit's density rules; the sign-off DRC judges them.
FILL_SCRIPT := $(LUMI_ROOT)/flow/lumi_top/fill.py
FILL_DENSITY_SCRIPT := $(LUMI_ROOT)/flow/lumi_top/fill_density.py
FILL_DENSITY = $(PYTHON_EXE) $(FILL_DENSITY_SCRIPT)
FILL_KEEPOUT_SCRIPT := $(LUMI_ROOT)/flow/lumi_top/fill_keepout.py
FILL_KEEPOUT = $(PYTHON_EXE) $(FILL_KEEPOUT_SCRIPT)
FILL_CHECK_MODULE := $(LUMI_ROOT)/flow/lumi_top/gds_check.py
FILL_THREADS := $(if $(filter 1 2 3 4,$(THREADS)),$(THREADS),4)
FILL_COMMAND = $(PYTHON_EXE) $(FILL_SCRIPT) --threads $(FILL_THREADS) $(TOP_RESULTS)/6_final.gds \
    $(TOP_RESULTS)/6_final_filled.gds > $(TOP_LOGS)/6_fill_top.log && \
    $(FILL_DENSITY) --threads $(FILL_THREADS) --report $(TOP_REPORTS)/fill_density.rpt $(TOP_RESULTS)/6_final_filled.gds && \
    $(FILL_KEEPOUT) --report $(TOP_REPORTS)/fill_keepout.rpt $(TOP_RESULTS)/6_final_filled.gds

.PHONY: fill-top
fill-top: route-top
	mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@$(STAGE) $(TOP_STAMPS)/6_final_filled $(TOP_RESULTS)/6_final_filled.gds -- $(TOP_RESULTS)/6_final.gds \
	    $(FILL_SCRIPT) $(FILL_DENSITY_SCRIPT) $(FILL_KEEPOUT_SCRIPT) \
	    $(FILL_CHECK_MODULE) -- bash -c '$(FILL_COMMAND)'

# CHECK ON BAD INPUTS
# The density check must fail on the bad die for its two misses, pass the good one, and give 2 where it can't read.
FILL_CASES := $(BUILD)/tests/fill

.PHONY: test-fill-density
test-fill-density:
	$(PYTHON_EXE) $(LUMI_ROOT)/tests/cases/fill_density_cases.py $(FILL_CASES)
	$(FILL_DENSITY) --report $(FILL_CASES)/good.rpt $(FILL_CASES)/fill_good.gds > /dev/null
	status=0; $(FILL_DENSITY) --report $(FILL_CASES)/bad.rpt $(FILL_CASES)/fill_bad.gds > /dev/null || status=$$?; \
	    test $$status -eq 1
	grep -q '^  Metal2 window 0.000 at (0, 0) under 0.25$$' $(FILL_CASES)/bad.rpt
	grep -q '^  Activ window 1.000 at (816, 816) over 0.65$$' $(FILL_CASES)/bad.rpt
	status=0; $(FILL_DENSITY) $(FILL_CASES)/missing.gds 2> /dev/null || status=$$?; test $$status -eq 2
	@echo "test-fill-density: the density check failed on its bad die"

# The keep-out check must fail on the bad top for its Metal5 and Metal2 squares inside a partition, pass the good
# one, whose partitions hold fill of their own, and give 2 where it can't read.
.PHONY: test-fill-keepout
test-fill-keepout:
	$(PYTHON_EXE) $(LUMI_ROOT)/tests/cases/fill_keepout_cases.py $(FILL_CASES)
	$(FILL_KEEPOUT) --report $(FILL_CASES)/keepout_good.rpt $(FILL_CASES)/keepout_good.gds > /dev/null
	status=0; $(FILL_KEEPOUT) --report $(FILL_CASES)/keepout_bad.rpt $(FILL_CASES)/keepout_bad.gds > /dev/null || status=$$?; \
	    test $$status -eq 1
	grep -q '^Metal5 *1$$' $(FILL_CASES)/keepout_bad.rpt
	grep -q '^Metal2 *1$$' $(FILL_CASES)/keepout_bad.rpt
	status=0; $(FILL_KEEPOUT) $(FILL_CASES)/missing.gds 2> /dev/null || status=$$?; test $$status -eq 2
	@echo "test-fill-keepout: the keep-out check failed on its bad top"
