# POWER RECOVERY TRIAL
# A measurement on a copy of the routed partition: which cells are larger than their slack needs, and what the
# router's power recovery takes back from them. It changes no stage of the flow and no released view. Its inputs
# are the partition's routed database and sign-off's record run of it, under $(BUILD)/signoff/lumi_quad.
SIZING_SURVEY = $(BUILD)/sizing_survey
SIZING_BUILD = $(BUILD)/sizing_trial
SIZING_RECORD = $(BUILD)/signoff/lumi_quad
SIZING_THREADS ?= 4
SIZING_JOBS ?= 4
SIZING_PLATFORM_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SIZING_SLOW_LIBS = $(SIZING_PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(HIST_SRAM_LIB_SLOW)
SIZING_FAST_LIBS = $(SIZING_PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(KIT)/sg13g2_sram/lib/$(HIST_SRAM)_fast_1p32V_m55C.lib

# Every endpoint of the partition has over 1 ns of setup slack at the slow corner, so recovery may work on all of
# them. The router gives all spare slack away for any percentage above 0 (1, 10, 50 and 100 resized the same 107
# cells), and the margin is what bounds it: 0.3 ns beyond the constraints' own uncertainty, against the wires that
# change when the touched nets are routed again and sign-off's fresh extraction.
SIZING_PERCENT ?= 100
SIZING_SETUP_MARGIN ?= 0.3
# The nets are already routed and extracted, so a downsized driver keeps a tenth of each slew and load limit in
# hand, for the touched nets' new wires.
SIZING_LIMIT_MARGIN ?= 10
SIZING_ROUTE ?= 1

.PHONY: sizing-survey-quad
sizing-survey-quad:
	mkdir -p $(SIZING_SURVEY)
	SURVEY_LIBS="$(SIZING_SLOW_LIBS)" SURVEY_DB=$(QUAD_RESULTS)/6_final.odb \
	    SURVEY_SPEF=$(SIZING_RECORD)/parasitics/slow_1p08V_125C.spef SURVEY_SDC=$(QUAD_SDC) \
	    SURVEY_ALLOWED=$(LUMI_CELLS)/allowed.txt SURVEY_CELLS=$(SIZING_SURVEY)/cells.tsv \
	    SURVEY_ENDS=$(SIZING_SURVEY)/endpoints.tsv \
	    $(PNR_RUN) -threads 1 $(LUMI_ROOT)/scripts/sizing_survey.tcl > $(SIZING_SURVEY)/survey.log 2>&1 \
	    || { tail -20 $(SIZING_SURVEY)/survey.log; exit 1; }
	python3 $(LUMI_ROOT)/scripts/sizing_survey.py $(SIZING_SURVEY)/cells.tsv $(SIZING_RECORD)/power/instances.tsv \
	    --list $(SIZING_SURVEY)/upsized.tsv | tee $(SIZING_SURVEY)/survey.txt

.PHONY: sizing-trial-quad
sizing-trial-quad:
	rm -rf $(SIZING_BUILD)
	mkdir -p $(SIZING_BUILD)
	cp $(QUAD_RESULTS)/5_route.odb $(SIZING_BUILD)/base.odb
	TRIAL_DB=$(SIZING_BUILD)/base.odb TRIAL_SLOW_LIBS="$(SIZING_SLOW_LIBS)" TRIAL_FAST_LIBS="$(SIZING_FAST_LIBS)" \
	    TRIAL_SLOW_SPEF=$(SIZING_RECORD)/parasitics/slow_1p08V_125C.spef \
	    TRIAL_FAST_SPEF=$(SIZING_RECORD)/parasitics/fast_1p32V_m40C.spef TRIAL_SDC=$(QUAD_SDC) \
	    TRIAL_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl TRIAL_DONT_USE=$(LUMI_CELLS)/dont_use.txt \
	    TRIAL_PERCENT=$(SIZING_PERCENT) TRIAL_SETUP_MARGIN=$(SIZING_SETUP_MARGIN) TRIAL_ROUTE=$(SIZING_ROUTE) \
	    TRIAL_LIMIT_MARGIN=$(SIZING_LIMIT_MARGIN) \
	    TRIAL_LAYERS=$(LUMI_ROOT)/flow/lumi_quad/layers.tcl MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=Metal5 \
	    TRIAL_FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
	    TRIAL_FILL_RULES=$(LUMI_ROOT)/flow/lumi_quad/fill.json TRIAL_CHANGES=$(SIZING_BUILD)/resized.tsv \
	    TRIAL_DRC=$(SIZING_BUILD)/route_drc.rpt TRIAL_DB_OUT=$(SIZING_BUILD)/trial.odb \
	    TRIAL_DEF_OUT=$(SIZING_BUILD)/trial.def \
	    $(PNR_RUN) -threads $(SIZING_THREADS) $(LUMI_ROOT)/scripts/sizing_trial.tcl > $(SIZING_BUILD)/trial.log 2>&1 \
	    || { tail -20 $(SIZING_BUILD)/trial.log; exit 1; }
	grep '^sizing trial:' $(SIZING_BUILD)/trial.log

# Both layouts go through one configuration and one command, so that only the DEF differs.
SIZING_SIGNOFF = signoff run signoff/lumi_quad_sizing_trial.toml --only timing,power -j $(SIZING_JOBS)

.PHONY: sizing-signoff-quad sizing-signoff-base-quad
sizing-signoff-quad:
	$(SIZING_SIGNOFF) --out $(BUILD)/so_trial > $(SIZING_BUILD)/so_trial.log 2>&1 \
	    || { tail -30 $(SIZING_BUILD)/so_trial.log; exit 1; }
	tail -3 $(SIZING_BUILD)/so_trial.log

sizing-signoff-base-quad:
	mkdir -p $(SIZING_SURVEY)
	$(SIZING_SIGNOFF) -D layout=build/lumi_quad/results/6_final.def --out $(BUILD)/so_base \
	    > $(SIZING_SURVEY)/so_base.log 2>&1 || { tail -30 $(SIZING_SURVEY)/so_base.log; exit 1; }
	tail -3 $(SIZING_SURVEY)/so_base.log

.PHONY: sizing-compare-quad
sizing-compare-quad:
	python3 $(LUMI_ROOT)/scripts/sizing_compare.py $(BUILD)/so_base/report.json $(BUILD)/so_trial/report.json \
	    | tee $(SIZING_BUILD)/compare.tsv
