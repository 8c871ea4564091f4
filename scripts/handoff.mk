# HAND-OFF
# The builds run first, each in a make of its own, so that every stage is current with the tree and the top reads
# the partition's own views.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := $(QUAD_VIEW_CORNERS)
HANDOFF_MODES := func shift
HANDOFF_NETLISTS = $(PNR_RUN) $(LUMI_ROOT)/scripts/handoff_netlists.tcl
HANDOFF_WRITE_SDC = $(PNR_RUN) $(LUMI_ROOT)/scripts/handoff_sdc.tcl
HANDOFF_SOURCES = $(HANDOFF)/sources.csv

.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory views-quad
	$(MAKE) --no-print-directory fill-top
	$(MAKE) --no-print-directory handoff-files

# TOP PARASITICS
# The top is extracted per corner from its final DEF with the partition's extraction script, so that both levels'
# SPEF share rules and scaling.
TOP_VIEWS := $(TOP_BUILD)/views
HANDOFF_TOP_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(KIT_CELL_LEF) \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
    $(TOP_SRAM_LEF) $(TOP_QUAD_VIEWS)/lumi_quad.lef

# $(1) corner
define top_spef
	@$(STAGE) $(TOP_STAMPS)/spef_$(1) $(TOP_VIEWS)/lumi_top_$(1).spef -- $(TOP_STAMPS)/6_report \
	    $(QUAD_VIEW_SCRIPTS)/spef.tcl $(TOP_QUAD_VIEWS)/lumi_quad.lef -- \
	    bash -c 'VIEW_LEFS="$(HANDOFF_TOP_LEFS)" VIEW_DEF=$(TOP_RESULTS)/6_final.def VIEW_CAP_FACTOR=$(QUAD_VIEW_CAP_$(1)) \
	    VIEW_RC_RULES=$(QUAD_RC_RULES) VIEW_SPEF=$(TOP_VIEWS)/lumi_top_$(1).spef \
	    openroad -exit -no_splash -threads $(THREADS) $(QUAD_VIEW_SCRIPTS)/spef.tcl > $(TOP_LOGS)/spef_$(1).log 2>&1'

endef

.PHONY: spef-top
spef-top:
	mkdir -p $(TOP_VIEWS)
	$(foreach corner,$(HANDOFF_CORNERS),$(call top_spef,$(corner)))

# FILES
# $(1) source, $(2) file under $(HANDOFF), $(3) stage
define handoff_copy
	cp $(1) $(HANDOFF)/$(2)
	echo '$(2),$(3),$(1)' >> $(HANDOFF_SOURCES)

endef

# $(1) level, $(2) final database, $(3) stage, $(4) Liberty
define handoff_netlists
	HANDOFF_DB=$(2) HANDOFF_LIBS="$(4)" HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SUPPLY_NETLIST=$(HANDOFF)/$(1)/$(1)_supply.v \
	    HANDOFF_CELLS=$(HANDOFF)/$(1)/$(1)_cells.csv $(HANDOFF_NETLISTS) > $(HANDOFF)/logs/$(1)_netlists.log 2>&1
	echo '$(1)/$(1).v,$(3),$(2)' >> $(HANDOFF_SOURCES)
	echo '$(1)/$(1)_supply.v,$(3),$(2)' >> $(HANDOFF_SOURCES)
	echo '$(1)/$(1)_cells.csv,$(3),$(2)' >> $(HANDOFF_SOURCES)
endef

# $(1) level, $(2) final database, $(3) stage, $(4) constraints, $(5) Liberty, $(6) SPEF, $(7) mode
define handoff_sdc
	SIGNOFF_MODE=$(7) HANDOFF_DB=$(2) HANDOFF_CONSTRAINTS=$(4) HANDOFF_LIBS="$(5)" HANDOFF_SPEF="$(6)" \
	    HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(7).sdc $(HANDOFF_WRITE_SDC) > $(HANDOFF)/logs/$(1)_$(7)_sdc.log 2>&1
	echo '$(1)/$(1)_$(7).sdc,$(3),$(4) with SIGNOFF_MODE=$(7)' >> $(HANDOFF_SOURCES)

endef

# BASE OF THE NEXT CHANGE
# A metal-only change starts from the routed database of each level. Their checksums in the manifest show whether
# a later rebuild from the same commit gives the same base.
# $(1) level
define handoff_base
	mkdir -p $(HANDOFF)/$(call lc,$(1))/base
	$(call handoff_copy,$($(1)_RESULTS)/6_final.def,$(call lc,$(1))/base/$(call lc,$(1)).def,6_final)
	$(call handoff_copy,$($(1)_RESULTS)/6_final.odb,$(call lc,$(1))/base/$(call lc,$(1)).odb,6_final)

endef
lc = $(if $(filter QUAD,$(1)),lumi_quad,lumi_top)

# LUMI_QUAD
HANDOFF_QUAD_DB = $(QUAD_RESULTS)/6_final.odb
HANDOFF_QUAD_LIBS = $(QUAD_VIEW_LIBS_slow_1p08V_125C)
HANDOFF_QUAD_SPEF = $(QUAD_VIEWS)/lumi_quad_slow_1p08V_125C.spef

# LUMI_TOP
# The top's constraints hold no port budget that follows the tree, so its SDC is written without parasitics.
HANDOFF_TOP_DB = $(TOP_RESULTS)/6_final.odb
HANDOFF_TOP_LIBS = $(TOP_SYNTH_LIBERTY)

.PHONY: handoff-files
handoff-files: spef-top check-cells-quad check-cells-top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs $(HANDOFF)/lumi_quad/reports $(HANDOFF)/lumi_top/reports
	$(call handoff_copy,$(QUAD_RESULTS)/6_final.gds,lumi_quad/lumi_quad.gds,6_final_gds)
	$(call handoff_netlists,lumi_quad,$(HANDOFF_QUAD_DB),6_final,$(HANDOFF_QUAD_LIBS))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,lumi_quad,$(HANDOFF_QUAD_DB),6_final,$(QUAD_SDC),$(HANDOFF_QUAD_LIBS),$(HANDOFF_QUAD_SPEF),$(mode)))
	$(call handoff_copy,$(QUAD_SDC),lumi_quad/lumi_quad.sdc,source)
	$(call handoff_copy,$(QUAD_VIEWS)/lumi_quad.lef,lumi_quad/lumi_quad.lef,views)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(QUAD_VIEWS)/lumi_quad_$(corner).lib,lumi_quad/lumi_quad_$(corner).lib,views))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(QUAD_VIEWS)/lumi_quad_$(corner).spef,lumi_quad/lumi_quad_$(corner).spef,views))
	$(foreach report,synth $(CELL_CHECK_STEPS) 6_final,$(call handoff_copy,$(QUAD_REPORTS)/cells.$(report).rpt,lumi_quad/reports/cells.$(report).rpt,$(report)))
	$(call handoff_copy,$(TOP_RESULTS)/6_final_filled.gds,lumi_top/lumi_top.gds,6_final_filled)
	$(call handoff_netlists,lumi_top,$(HANDOFF_TOP_DB),6_final,$(HANDOFF_TOP_LIBS))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,lumi_top,$(HANDOFF_TOP_DB),6_final,$(TOP_SDC),$(HANDOFF_TOP_LIBS),,$(mode)))
	$(call handoff_copy,$(TOP_SDC),lumi_top/lumi_top.sdc,source)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(TOP_VIEWS)/lumi_top_$(corner).spef,lumi_top/lumi_top_$(corner).spef,extraction of 6_final))
	$(foreach report,synth $(CELL_CHECK_STEPS) 6_final,$(call handoff_copy,$(TOP_REPORTS)/cells.$(report).rpt,lumi_top/reports/cells.$(report).rpt,$(report)))
	$(foreach level,QUAD TOP,$(call handoff_base,$(level)))
	LUMI_ROOT=$(LUMI_ROOT) bash $(LUMI_ROOT)/scripts/handoff_manifest.sh $(HANDOFF)
	cd $(HANDOFF) && sha256sum lumi_quad/base/lumi_quad.def lumi_quad/base/lumi_quad.odb lumi_top/base/lumi_top.def \
	    lumi_top/base/lumi_top.odb | tee $(HANDOFF)/base_digests.txt
