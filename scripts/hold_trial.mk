# HOLD BUFFER TRIAL
# The routed ECO at the end of the top's route stage added hold buffers with a 50 ps margin on the nominal
# extraction, at both corners in one session. This trial measures them on the top's sign-off parasitics,
# takes them out of a copy of the routed top, repairs hold again with a smaller margin and routes the touched nets.
# It writes only under $(HOLD_BUILD) and changes no stage of the flow. The top's final files, stage DEFs and route log,
# and the record sign-off's parasitics and power table are expected under $(BUILD) as the release build has them.
HOLD_BUILD := $(BUILD)/hold_trial
HOLD_RECORD := $(BUILD)/signoff/lumi_top
HOLD_BASE_DB := $(TOP_RESULTS)/6_final.odb
HOLD_BASE_DEF := $(TOP_RESULTS)/6_final.def
HOLD_BUFFERS := $(HOLD_BUILD)/eco_hold_buffers.txt
HOLD_THREADS ?= 4

# Sign-off keeps 50 ps of hold uncertainty in every check. The trial keeps 20 ps on top of it, because the rerouted
# nets carry the router's extraction and not sign-off's, and a later metal change may reroute nets near these paths.
HOLD_MARGIN ?= 0.02

# VIEWS AS SIGN-OFF READS THEM
HOLD_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HOLD_LEFS = $(HOLD_PLATFORM)/lef/sg13g2_tech.lef $(HOLD_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(HOLD_PLATFORM)/lef/sg13g2_io.lef $(HOLD_PLATFORM)/lef/bondpad_70x70.lef $(HIST_SRAM_LEF) \
    $(HOLD_PLATFORM)/lef/$(TOP_SRAM).lef $(QUAD_VIEWS)/lumi_quad.lef
HOLD_SRAM_LIBS = $(HOLD_RECORD)/liberty$(HOLD_PLATFORM)/lib
HOLD_LIBS_fast_1p32V_m40C = $(HOLD_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(KIT)/sg13g2_sram/lib/$(HIST_SRAM)_fast_1p32V_m55C.lib \
    $(HOLD_SRAM_LIBS)/$(TOP_SRAM)_fast_1p32V_m55C.lib $(QUAD_VIEWS)/lumi_quad_fast_1p32V_m40C.lib
HOLD_LIBS_slow_1p08V_125C = $(HOLD_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(KIT)/sg13g2_sram/lib/$(HIST_SRAM)_slow_1p08V_125C.lib \
    $(HOLD_SRAM_LIBS)/$(TOP_SRAM)_slow_1p08V_125C.lib $(QUAD_VIEWS)/lumi_quad_slow_1p08V_125C.lib

# ECO BUFFERS
HOLD_STAGES = $(foreach stage,3_5_place_dp 4_1_cts 5_1_grt 5_2_route,$(stage)=$(TOP_RESULTS)/$(stage).def)

.PHONY: hold-buffers
hold-buffers:
	mkdir -p $(HOLD_BUILD)
	python3 $(LUMI_ROOT)/scripts/hold_buffers.py --stages $(HOLD_STAGES) --before 5_1_grt --after 5_2_route \
	    --final $(HOLD_BASE_DEF) --route-log $(TOP_LOGS)/5_2_route.log --lef $(HOLD_PLATFORM)/lef/sg13g2_stdcell.lef \
	    --power $(HOLD_RECORD)/power/instances.tsv --list $(HOLD_BUFFERS) | tee $(HOLD_BUILD)/eco_buffers.txt

# PATHS THROUGH THE ECO BUFFERS
# The worst hold path through each buffer at the fast corner, on the routed top with sign-off's parasitics, in
# each sign-off mode.
HOLD_MODES := func shift

# $(1) mode, $(2) DEF, $(3) buffer list, $(4) table
HOLD_PATHS = PATHS_LEFS="$(HOLD_LEFS)" PATHS_DEF=$(2) PATHS_LIBS="$(HOLD_LIBS_fast_1p32V_m40C)" \
    PATHS_SPEF=$(HOLD_RECORD)/parasitics/fast_1p32V_m40C.spef PATHS_SDC=$(TOP_SDC) PATHS_MODE=$(1) \
    PATHS_CORNER=fast_1p32V_m40C PATHS_BUFFERS=$(3) PATHS_TABLE=$(4) \
    openroad -exit -no_splash -threads 1 $(LUMI_ROOT)/scripts/hold_paths.tcl

.PHONY: hold-paths
hold-paths:
	mkdir -p $(HOLD_BUILD)
	test -s $(HOLD_BUFFERS)
	$(foreach mode,$(HOLD_MODES),$(call HOLD_PATHS,$(mode),$(HOLD_BASE_DEF),$(HOLD_BUFFERS),$(HOLD_BUILD)/paths_$(mode).tsv) \
	    > $(HOLD_BUILD)/paths_$(mode).log 2>&1 &) wait
	$(foreach mode,$(HOLD_MODES),grep '^HOLD PATHS: [0-9]' $(HOLD_BUILD)/paths_$(mode).log \
	    || { tail -5 $(HOLD_BUILD)/paths_$(mode).log; exit 1; };)
	python3 $(LUMI_ROOT)/scripts/hold_estimate.py --margin $(HOLD_MARGIN) --needed $(HOLD_BUILD)/estimate_keep.txt \
	    $(foreach mode,$(HOLD_MODES),$(HOLD_BUILD)/paths_$(mode).tsv) | tee $(HOLD_BUILD)/estimate.txt

# TRIAL
# A copy of the routed top without the ECO's hold buffers, repaired again with HOLD_MARGIN at the fast corner. By
# default the repair aims past the margin at the ends that miss it and keeps some slack in hand at those that meet
# it. The lean trial asks for the margin alone, only at the ends that miss it.
HOLD_TRIAL ?= trial
HOLD_REPAIR_ARGS_trial :=
HOLD_REPAIR_ARGS_lean := -hold_beyond 0 -hold_missed_only
HOLD_TRIAL_WORK = $(HOLD_BUILD)/$(HOLD_TRIAL)
HOLD_FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS = //p' $(TOP_CONFIG))
HOLD_TRIAL_ENV = HOLD_BASE_DB=$(HOLD_BASE_DB) HOLD_BUFFERS=$(HOLD_BUFFERS) \
    HOLD_LIBS="$(HOLD_LIBS_fast_1p32V_m40C)" HOLD_SPEF=$(HOLD_RECORD)/parasitics/fast_1p32V_m40C.spef \
    HOLD_SDC=$(TOP_SDC) HOLD_SET_RC=$(HOLD_PLATFORM)/setRC.tcl HOLD_LAYERS=$(LUMI_ROOT)/flow/lumi_top/layers.tcl \
    MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=TopMetal2 HOLD_RC_RULES=$(QUAD_RC_RULES) \
    HOLD_CAP_FACTOR=$(QUAD_VIEW_CAP_fast_1p32V_m40C) HOLD_MARGIN=$(HOLD_MARGIN) \
    HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS_$(HOLD_TRIAL))" \
    HOLD_DONT_USE="$(strip $(file < $(LUMI_CELLS)/dont_use.txt)) sg13g2_IOPad*" HOLD_FILL_CELLS="$(HOLD_FILL_CELLS)" \
    HOLD_WORK=$(HOLD_TRIAL_WORK) HOLD_REPORT=$(HOLD_TRIAL_WORK)/trial.txt HOLD_REMOVED_DEF=$(HOLD_TRIAL_WORK)/removed.def \
    HOLD_DB_OUT=$(HOLD_BUILD)/$(HOLD_TRIAL).odb HOLD_DEF_OUT=$(HOLD_BUILD)/$(HOLD_TRIAL).def

.PHONY: hold-trial
hold-trial:
	test -s $(HOLD_BUFFERS)
	rm -rf $(HOLD_TRIAL_WORK) $(HOLD_BUILD)/$(HOLD_TRIAL).odb $(HOLD_BUILD)/$(HOLD_TRIAL).def
	mkdir -p $(HOLD_TRIAL_WORK)
	$(HOLD_TRIAL_ENV) $(PNR_RUN) -threads $(HOLD_THREADS) $(LUMI_ROOT)/scripts/hold_trial.tcl \
	    > $(HOLD_TRIAL_WORK)/trial.log 2>&1 || { tail -20 $(HOLD_TRIAL_WORK)/trial.log; exit 1; }
	cat $(HOLD_TRIAL_WORK)/trial.txt

# SIGN-OFF
# The same command judges the routed top (HOLD_LAYOUT=base) and each trial, each group and layout into a folder of
# its own.
HOLD_LAYOUT ?= trial
HOLD_GROUP ?= timing
HOLD_SIGNOFF_OUT = $(BUILD)/so_$(HOLD_GROUP)$(if $(filter-out trial,$(HOLD_LAYOUT)),_$(HOLD_LAYOUT))
HOLD_SIGNOFF_LOG = $(HOLD_BUILD)/signoff_$(HOLD_GROUP)_$(HOLD_LAYOUT).log

.PHONY: hold-base-def
hold-base-def:
	mkdir -p $(HOLD_BUILD)
	cp $(HOLD_BASE_DEF) $(HOLD_BUILD)/base.def

.PHONY: hold-signoff
hold-signoff:
	test -s $(HOLD_BUILD)/$(HOLD_LAYOUT).def
	signoff run signoff/lumi_top_hold_trial.toml -D layout=$(HOLD_LAYOUT) --only $(HOLD_GROUP) -j 4 \
	    --out $(HOLD_SIGNOFF_OUT) > $(HOLD_SIGNOFF_LOG) 2>&1 || { tail -30 $(HOLD_SIGNOFF_LOG); exit 1; }
	tail -3 $(HOLD_SIGNOFF_LOG)

# BAD INPUTS
# The trial must stop, before any buffer is removed, on an empty list, on a name that matches no instance and on a
# cell that is no buffer, and the buffer count must stop on a route log whose repair counts differ from the DEFs.
HOLD_CASES := $(BUILD)/tests/hold_trial

# $(1) case, $(2) list contents, $(3) expected message
define hold_trial_case
	printf '$(2)' > $(HOLD_CASES)/$(1).txt
	status=0; $(HOLD_TRIAL_ENV) HOLD_BUFFERS=$(HOLD_CASES)/$(1).txt HOLD_WORK=$(HOLD_CASES)/$(1) \
	    HOLD_REPORT=$(HOLD_CASES)/$(1).rpt HOLD_REMOVED_DEF=$(HOLD_CASES)/$(1)_removed.def \
	    HOLD_DB_OUT=$(HOLD_CASES)/$(1).odb HOLD_DEF_OUT=$(HOLD_CASES)/$(1).def \
	    $(PNR_RUN) $(LUMI_ROOT)/scripts/hold_trial.tcl > $(HOLD_CASES)/$(1).log 2>&1 || status=$$?; \
	    test $$status -ne 0 && grep -q '$(3)' $(HOLD_CASES)/$(1).log && test ! -e $(HOLD_CASES)/$(1)_removed.def \
	    || { tail -5 $(HOLD_CASES)/$(1).log; exit 1; }
endef

.PHONY: test-hold-trial
test-hold-trial:
	rm -rf $(HOLD_CASES)
	mkdir -p $(HOLD_CASES)
	$(call hold_trial_case,empty,,no buffer listed)
	$(call hold_trial_case,unmatched,hold5955\nhold_missing\n,no instance hold_missing)
	$(call hold_trial_case,logic,hold5955\n_10059_\n,_10059_ is a sg13g2_nand2_1)
	sed 's/Inserted \([0-9]*\) hold buffers/Inserted 1\1 hold buffers/' $(TOP_LOGS)/5_2_route.log > $(HOLD_CASES)/route.log
	status=0; python3 $(LUMI_ROOT)/scripts/hold_buffers.py --stages $(HOLD_STAGES) --before 5_1_grt --after 5_2_route \
	    --final $(HOLD_BASE_DEF) --route-log $(HOLD_CASES)/route.log --lef $(HOLD_PLATFORM)/lef/sg13g2_stdcell.lef \
	    --power $(HOLD_RECORD)/power/instances.tsv --list $(HOLD_CASES)/list.txt > $(HOLD_CASES)/count.log 2>&1 \
	    || status=$$?; test $$status -ne 0 && grep -q 'the log gives \[1[0-9]*\] hold' $(HOLD_CASES)/count.log
	@echo "test-hold-trial: the trial stopped on an empty, an unmatched and a logic list, the count on a changed log"
