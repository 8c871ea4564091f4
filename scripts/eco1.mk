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
