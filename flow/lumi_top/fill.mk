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

# FILL OF THE FIRST METAL-ONLY CHANGE
# The change draws its database fill on Metal1 to Metal3 anew in the change session, from the platform's rules cut
# down to those layers. Its GDS fill draws Metal1 and Metal2 anew and takes the Activ, GatPoly and Metal5 fill of
# the base's filled GDS, which the change must leave as they are.
PLATFORM_FILL_CONFIG := $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
ECO_FILL_SCRIPT := $(LUMI_ROOT)/flow/lumi_top/eco_fill.tcl
ECO1_FILL_ENV = FILL_CONFIG=$(PLATFORM_FILL_CONFIG) ECO_FILL_RULES=$(ECO1_BUILD)/fill/rules.json \
    ECO_FILL_DRC=$(ECO1_REPORTS)/fill_drc.rpt
ECO1_FILL_COMMAND = $(PYTHON_EXE) $(FILL_SCRIPT) --threads $(FILL_THREADS) --base $(ECO1_BASE_FILLED_GDS) \
    $(ECO1_GDS) $(ECO1_FILLED_GDS) > $(ECO1_LOGS)/6_fill.log && \
    $(FILL_DENSITY) --threads $(FILL_THREADS) --report $(ECO1_REPORTS)/fill_density.rpt $(ECO1_FILLED_GDS) && \
    $(FILL_KEEPOUT) --report $(ECO1_REPORTS)/fill_keepout.rpt $(ECO1_FILLED_GDS)

.PHONY: fill-eco1
fill-eco1: eco1-route
	mkdir -p $(ECO1_LOGS) $(ECO1_REPORTS)
	@$(STAGE) $(ECO1_STAMPS)/6_final_filled $(ECO1_FILLED_GDS) -- $(ECO1_GDS) $(ECO1_BASE_FILLED_GDS) \
	    $(FILL_SCRIPT) $(FILL_DENSITY_SCRIPT) $(FILL_KEEPOUT_SCRIPT) $(FILL_CHECK_MODULE) -- \
	    bash -c '$(ECO1_FILL_COMMAND)'

# MASKS OF THE CHANGE
# Outside Metal1, Via1, Metal2, Via2 and Metal3, the changed top's filled GDS must equal the base's, cell by cell.
KIT_LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
CHECK_MASKS_SCRIPT := $(LUMI_ROOT)/scripts/check_gds_masks.py
CHECK_MASKS = $(PYTHON_EXE) $(CHECK_MASKS_SCRIPT) --layer-properties $(KIT_LAYER_PROPERTIES)

.PHONY: check-eco1-masks
check-eco1-masks:
	mkdir -p $(ECO1_REPORTS)
	$(CHECK_MASKS) --report $(ECO1_REPORTS)/masks.rpt $(ECO1_BASE_FILLED_GDS) $(ECO1_FILLED_GDS)

# CHECKS OF THE CHANGE ON BAD INPUTS
# The database fill step must stop on a new Metal4 wire across the base's Metal4 fill and on fill drawn on Metal4,
# and give way to a new Metal2 wire. The mask check must fail on one Metal5 fill square moved, name it, and pass
# the base against itself and against a copy changed on Metal2 alone.
ECO_FILL_CASES := $(BUILD)/tests/eco_fill
ECO_FILL_CASE = CASE_DB=$(TOP_RESULTS)/6_final.odb CASE_SCRIPT=$(ECO_FILL_SCRIPT) FILL_CONFIG=$(PLATFORM_FILL_CONFIG) \
    ECO_FILL_RULES=$(ECO_FILL_CASES)/rules.json $(PNR_RUN) -threads $(FILL_THREADS) \
    $(LUMI_ROOT)/tests/cases/eco_fill_cases.tcl
MASKS_CASES := $(BUILD)/tests/masks

.PHONY: test-eco1-fill-check
test-eco1-fill-check:
	mkdir -p $(ECO_FILL_CASES)
	CASE=wire CASE_LAYER=Metal2 ECO_FILL_DRC=$(ECO_FILL_CASES)/metal2_wire.drc $(ECO_FILL_CASE) \
	    > $(ECO_FILL_CASES)/metal2_wire.log 2>&1
	awk '$$1 == "Metal2" && $$4 < $$2 { found = 1 } END { exit !found }' $(ECO_FILL_CASES)/metal2_wire.log
	! CASE=wire CASE_LAYER=Metal4 ECO_FILL_DRC=$(ECO_FILL_CASES)/metal4_wire.drc $(ECO_FILL_CASE) \
	    > $(ECO_FILL_CASES)/metal4_wire.log 2>&1
	grep -q 'DRC faults on fill, listed in' $(ECO_FILL_CASES)/metal4_wire.log
	! CASE=extra_fill CASE_LAYER=Metal2 ECO_FILL_DRC=$(ECO_FILL_CASES)/extra_fill.drc $(ECO_FILL_CASE) \
	    > $(ECO_FILL_CASES)/extra_fill.log 2>&1
	grep -q 'eco fill: the fill changed on Metal4,' $(ECO_FILL_CASES)/extra_fill.log
	@echo "test-eco1-fill-check: the fill step stopped on a Metal4 wire across fill and on new Metal4 fill"

.PHONY: test-eco1-masks-check
test-eco1-masks-check:
	$(PYTHON_EXE) $(LUMI_ROOT)/tests/cases/gds_masks_cases.py $(ECO1_BASE_FILLED_GDS) $(ECO1_FILLED_GDS) $(MASKS_CASES)
	$(CHECK_MASKS) --report $(MASKS_CASES)/base.rpt $(ECO1_BASE_FILLED_GDS) $(ECO1_BASE_FILLED_GDS) > /dev/null
	$(CHECK_MASKS) --report $(MASKS_CASES)/metal2.rpt $(ECO1_BASE_FILLED_GDS) $(MASKS_CASES)/metal2_only.gds > /dev/null
	status=0; $(CHECK_MASKS) --report $(MASKS_CASES)/metal5_moved.rpt $(ECO1_BASE_FILLED_GDS) \
	    $(MASKS_CASES)/metal5_moved.gds > /dev/null || status=$$?; test $$status -eq 1
	grep -q '^Metal5.filler 67/22 in lumi_top: 1 only in the base, 1 only in the change$$' $(MASKS_CASES)/metal5_moved.rpt
	status=0; $(CHECK_MASKS) --report $(MASKS_CASES)/cell_missing.rpt $(ECO1_BASE_FILLED_GDS) \
	    $(MASKS_CASES)/cell_missing.gds > /dev/null || status=$$?; test $$status -eq 2
	status=0; $(CHECK_MASKS) $(ECO1_BASE_FILLED_GDS) $(MASKS_CASES)/missing.gds 2> /dev/null || status=$$?; \
	    test $$status -eq 2
	@echo "test-eco1-masks-check: the mask check failed on a moved Metal5 fill square and passed Metal2 alone"
