# METAL-ONLY CHANGE 1
# FLAGS.FIFO_ERROR and metal revision 1, made on the routed top of release 1.1 in metal and vias alone. The frozen
# RTL and scripts rebuild the base; the RTL, model and bench change is a patch applied to a copy under the build
# folder, and the change itself is a script on the base's database.
ECO1_BUILD := $(BUILD)/eco1
ECO1_STAMPS := $(ECO1_BUILD)/stamps
ECO1_LOGS := $(ECO1_BUILD)/logs
ECO1_REPORTS := $(ECO1_BUILD)/reports
ECO1_PATCH := $(LUMI_ROOT)/eco/1_fifo_error.patch

# PATCHED COPY
# rtl/, tb/ and tests/ of the tree with the patch applied.
ECO1_SRC := $(ECO1_BUILD)/src

# BASE
# Copies of the rebuilt routed top, proved equal to the release 1.1 hand-off.
ECO1_BASE := $(ECO1_BUILD)/base
ECO1_BASE_DB := $(ECO1_BASE)/lumi_top.odb
ECO1_BASE_DEF := $(ECO1_BASE)/lumi_top.def
ECO1_BASE_FILLED_GDS := $(TOP_RESULTS)/6_final_filled.gds

# CHANGED TOP
# The change is written as the flow's 6_1_fill database, and the flow's own report and GDS stages follow in this
# folder, so that the changed top's files carry the flow's names.
ECO1_RESULTS := $(ECO1_BUILD)/results
ECO1_DB := $(ECO1_RESULTS)/6_final.odb
ECO1_DEF := $(ECO1_RESULTS)/6_final.def
ECO1_NETLIST := $(ECO1_RESULTS)/6_final.v
ECO1_SPEF := $(ECO1_RESULTS)/6_final.spef
ECO1_GDS := $(ECO1_RESULTS)/6_final.gds
ECO1_FILLED_GDS := $(ECO1_RESULTS)/6_final_filled.gds
ECO1_USED_SPARES := $(ECO1_RESULTS)/used_spares.txt
ECO1_CHANGES := $(ECO1_REPORTS)/changes.rpt

# SYNTHESIS OF THE PATCHED COPY
ECO1_SYNTH_NETLIST := $(ECO1_BUILD)/synth/lumi_top.v

# SIGN-OFF
ECO1_SIGNOFF_OUT ?= $(BUILD)/signoff/lumi_top_eco1

# PATCHED COPY
ECO1_SOURCES := $(sort $(wildcard $(LUMI_ROOT)/rtl/*/*.v $(LUMI_ROOT)/tb/* $(LUMI_ROOT)/tests/*.sv))

.PHONY: eco1-source
eco1-source:
	@$(STAGE) $(ECO1_STAMPS)/source $(ECO1_SRC)/rtl -- $(ECO1_PATCH) $(ECO1_SOURCES) -- \
	    bash -c 'rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && cp -r $(LUMI_ROOT)/rtl $(LUMI_ROOT)/tb $(LUMI_ROOT)/tests $(ECO1_SRC)/ && \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $(ECO1_PATCH)'

# SYNTHESIS OF THE PATCHED COPY
# Sign-off's equivalence check compares the changed top with this netlist.
ECO1_RTL = $(patsubst $(LUMI_ROOT)/%,$(ECO1_SRC)/%,$(TOP_RTL))

.PHONY: eco1-synth
eco1-synth: eco1-source synth-top
	mkdir -p $(ECO1_BUILD)/synth
	@$(STAGE) $(ECO1_STAMPS)/synth $(ECO1_SYNTH_NETLIST) -- $(ECO1_STAMPS)/source $(TOP_SDC) $(SYNTH_SCRIPT_FILE) \
	    $(LUMI_CELLS)/dont_use_synthesis.txt $(TOP_SYNTH_LIBERTY) $(TOP_QUAD_VIEWS)/lumi_quad.lef -- \
	    bash -c '$(TOP_SYNTH_ENV) SYNTH_SOURCES="$(ECO1_RTL)" SYNTH_NETLIST=$(ECO1_SYNTH_NETLIST) \
	    SYNTH_COUNTS=$(ECO1_BUILD)/synth/lumi_top.counts $(SYNTH_RUN) > $(ECO1_BUILD)/synth/synth.log 2>&1 \
	    || { tail -30 $(ECO1_BUILD)/synth/synth.log; exit 1; }'

# BASE
# The release 1.1 top rebuilt from the frozen scripts must equal the released one, digest for digest.
ECO1_RELEASE_RECORD := $(LUMI_ROOT)/runs/release_3.rst
CHECK_RELEASE_BASE = python3 $(LUMI_ROOT)/scripts/check_release_base.py --record $(ECO1_RELEASE_RECORD)

.PHONY: eco1-base
eco1-base: fill-top
	mkdir -p $(ECO1_BASE) $(ECO1_REPORTS)
	$(CHECK_RELEASE_BASE) lumi_top/base/lumi_top.def=$(TOP_RESULTS)/6_final.def \
	    lumi_top/base/lumi_top.odb=$(TOP_RESULTS)/6_final.odb | tee $(ECO1_REPORTS)/base.rpt
	cp $(TOP_RESULTS)/6_final.odb $(ECO1_BASE_DB)
	cp $(TOP_RESULTS)/6_final.def $(ECO1_BASE_DEF)

# The base check must fail on a database that differs by one byte from the released one.
.PHONY: test-eco1-base-check
test-eco1-base-check:
	mkdir -p $(BUILD)/tests/eco1
	cp $(TOP_RESULTS)/6_final.def $(BUILD)/tests/eco1/changed.def
	printf '\n' >> $(BUILD)/tests/eco1/changed.def
	status=0; $(CHECK_RELEASE_BASE) lumi_top/base/lumi_top.def=$(BUILD)/tests/eco1/changed.def \
	    > $(BUILD)/tests/eco1/base_bad.log || status=$$?; test $$status -eq 1
	grep -q '^DIFFERENT lumi_top/base/lumi_top.def' $(BUILD)/tests/eco1/base_bad.log
	@echo "test-eco1-base-check: the base check failed on a changed DEF"

# CHANGE
# The spare cluster is named, since the router must not move other nets' wires on Via3 and above. The nearer
# clusters spare_03, spare_04 and spare_06 had it do so; spare_07 routes in the five masks alone.
ECO1_CLUSTER := spare_07
ECO1_THREADS := 4
ECO1_CHANGE := $(ECO1_BUILD)/change
ECO1_SCRIPTS := $(addprefix $(LUMI_ROOT)/flow/lumi_top/,eco1.tcl)

.PHONY: eco1-change
eco1-change: eco1-base
	mkdir -p $(ECO1_CHANGE) $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS)
	@$(STAGE) $(ECO1_STAMPS)/change $(ECO1_CHANGE)/changed.odb $(ECO1_USED_SPARES) -- $(ECO1_BASE_DB) $(ECO1_SCRIPTS) -- \
	    bash -c 'ECO_CLUSTER=$(ECO1_CLUSTER) ECO_BASE_DB=$(ECO1_BASE_DB) ECO_REPORT=$(ECO1_CHANGES) \
	    ECO_DRC=$(ECO1_REPORTS)/change_drc.rpt ECO_NEW_SHAPES=$(ECO1_REPORTS)/new_shapes.txt ECO_USED_SPARES=$(ECO1_USED_SPARES) ECO_DB=$(ECO1_CHANGE)/changed.odb \
	    ECO_DEF=$(ECO1_CHANGE)/changed.def $(PNR_RUN) -threads $(ECO1_THREADS) $(LUMI_ROOT)/flow/lumi_top/eco1.tcl \
	    > $(ECO1_LOGS)/change.log 2>&1 || { tail -20 $(ECO1_LOGS)/change.log; exit 1; }'
	cat $(ECO1_CHANGES)

# FINAL FILES
# The database fill of the five masks' metals is drawn again around the change, and the flow's report and GDS
# stages write the changed top's files.
ECO1_ORFS = $(call orfs,TOP) RESULTS_DIR=$(ECO1_RESULTS) LOG_DIR=$(ECO1_LOGS) REPORTS_DIR=$(ECO1_REPORTS) \
    OBJECTS_DIR=$(ECO1_BUILD)/objects

.PHONY: eco1-route
eco1-route: eco1-change
	mkdir -p $(ECO1_BUILD)/fill
	@$(STAGE) $(ECO1_STAMPS)/fill $(ECO1_RESULTS)/6_1_fill.odb -- $(ECO1_STAMPS)/change \
	    $(LUMI_ROOT)/flow/lumi_top/eco1_fill.tcl $(ECO_FILL_SCRIPT) $(PLATFORM_FILL_CONFIG) -- \
	    bash -c '$(ECO1_FILL_ENV) ECO_FILL_SCRIPT=$(ECO_FILL_SCRIPT) ECO_CHANGED_DB=$(ECO1_CHANGE)/changed.odb \
	    ECO_FILL_DB=$(ECO1_RESULTS)/6_1_fill.odb $(PNR_RUN) -threads $(ECO1_THREADS) \
	    $(LUMI_ROOT)/flow/lumi_top/eco1_fill.tcl > $(ECO1_LOGS)/fill.log 2>&1 || { tail -20 $(ECO1_LOGS)/fill.log; exit 1; }'
	grep '^eco fill:' $(ECO1_LOGS)/fill.log
	cp $(TOP_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	@$(STAGE) $(ECO1_STAMPS)/final $(ECO1_DEF) $(ECO1_NETLIST) $(ECO1_GDS) -- $(ECO1_STAMPS)/fill $(TOP_FLOW_FILES) -- \
	    bash -c '$(ECO1_ORFS) do-6_final.sdc do-6_report do-gds > $(ECO1_LOGS)/final.log 2>&1 \
	    || { tail -20 $(ECO1_LOGS)/final.log; exit 1; }'
	python3 $(LUMI_ROOT)/scripts/metal_layers.py $(ECO1_BASE_DEF) $(ECO1_DEF) | tee $(ECO1_REPORTS)/layers.rpt

# CLOCK NETS OF THE CHANGED TOP
.PHONY: check-clock-nets-eco1
check-clock-nets-eco1:
	$(CHECK_CLOCK_NETS) $(CLOCK_NET_TOP_LIBS) -passive 'bondpad_*' -clock clk_core -clock adc_clk -clock spi_sck \
	    -report $(ECO1_REPORTS)/clock_nets.rpt $(ECO1_DEF)

# PICTURE
# A close view of the changed area from the changed top's GDS, the wires that the change adds in red.
.PHONY: picture-eco1
picture-eco1:
	$(PYTHON_EXE) $(LUMI_ROOT)/scripts/eco_picture.py --gds $(ECO1_GDS) --shapes $(ECO1_REPORTS)/new_shapes.txt \
	    --png $(LUMI_ROOT)/doc/images/lumi_top_eco1.png
