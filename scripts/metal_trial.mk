# METAL-ONLY TRIAL
# A scratch change on a copy of the routed top shows that the base serves a change in metal and vias alone. It
# never touches the top's own build folder, and sign-off's frozen check compares it with that base.
TRIAL_BUILD = $(BUILD)/metal_trial
TRIAL_SIGNOFF_OUT = $(BUILD)/so/metal-trial

.PHONY: metal-trial-top
metal-trial-top:
	rm -rf $(TRIAL_BUILD) $(TRIAL_SIGNOFF_OUT)
	mkdir -p $(TRIAL_BUILD)
	cp $(TOP_RESULTS)/6_final.odb $(TRIAL_BUILD)/base.odb
	cp $(TOP_RESULTS)/6_final.def $(TRIAL_BUILD)/base.def
	TRIAL_DB=$(TRIAL_BUILD)/base.odb TRIAL_LAYERS=$(LUMI_ROOT)/flow/lumi_top/layers.tcl \
	    MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=TopMetal2 TRIAL_REPORT=$(TRIAL_BUILD)/changes.txt \
	    TRIAL_DRC=$(TRIAL_BUILD)/route_drc.rpt TRIAL_DB_OUT=$(TRIAL_BUILD)/trial.odb \
	    TRIAL_DEF_OUT=$(TRIAL_BUILD)/trial.def \
	    $(PNR_RUN) -threads $(THREADS) $(LUMI_ROOT)/scripts/metal_trial.tcl > $(TRIAL_BUILD)/trial.log 2>&1 \
	    || { tail -20 $(TRIAL_BUILD)/trial.log; exit 1; }
	cat $(TRIAL_BUILD)/changes.txt
	python3 $(LUMI_ROOT)/scripts/metal_layers.py $(TRIAL_BUILD)/base.def $(TRIAL_BUILD)/trial.def \
	    | tee $(TRIAL_BUILD)/layers.txt
	signoff run signoff/lumi_top_metal_trial.toml --only frozen --out $(TRIAL_SIGNOFF_OUT) -v \
	    > $(TRIAL_BUILD)/frozen.log 2>&1 || { tail -30 $(TRIAL_BUILD)/frozen.log; exit 1; }
	tail -3 $(TRIAL_BUILD)/frozen.log
