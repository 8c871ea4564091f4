# RELEASE SIGN-OFF
# Each build step runs in a make of its own, because the top picks the partition's views when its make file is read.
SIGNOFF_LOGS ?= $(BUILD)/release
SIGNOFF_OUT_QUAD ?= $(BUILD)/signoff/lumi_quad
SIGNOFF_OUT_TOP ?= $(BUILD)/signoff/lumi_top
SIGNOFF_ARGS ?=
SIGNOFF_STEPS ?=
SIGNOFF_CLEAN ?= yes

.PHONY: signoff
signoff:
	LUMI_ROOT=$(LUMI_ROOT) BUILD=$(BUILD) THREADS=$(THREADS) SIGNOFF_LOGS=$(SIGNOFF_LOGS) \
	    SIGNOFF_OUT_QUAD=$(SIGNOFF_OUT_QUAD) SIGNOFF_OUT_TOP=$(SIGNOFF_OUT_TOP) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" \
	    SIGNOFF_STEPS="$(SIGNOFF_STEPS)" SIGNOFF_CLEAN=$(SIGNOFF_CLEAN) $(LUMI_ROOT)/scripts/signoff_steps.sh

# WITHDRAWN CELLS AT EVERY STAGE
# The flow checks each stage as it writes it. These targets check all of a level's stages again in one place,
# the top's final netlist included.
CELL_CHECK_STEPS := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
    3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route \
    5_3_fillcell

# $(1) report, $(2) netlist or DEF
define check_cells_stage
	$(CHECK_CELLS) -report $(1) $(2)

endef

# $(1) reports, $(2) results, $(3) synthesized netlist
define check_cells_level
	$(call check_cells_stage,$(1)/cells.synth.rpt,$(3))
	$(foreach step,$(CELL_CHECK_STEPS),$(call check_cells_stage,$(1)/cells.$(step).rpt,$(2)/$(step).def))
	$(call check_cells_stage,$(1)/cells.6_final.rpt,$(2)/6_final.v)
	@echo "withdrawn cells: none at any of $(words synth $(CELL_CHECK_STEPS) 6_final) stages"
endef

.PHONY: check-cells-quad check-cells-top
check-cells-quad:
	$(call check_cells_level,$(QUAD_REPORTS),$(QUAD_RESULTS),$(QUAD_NETLIST))

check-cells-top:
	$(call check_cells_level,$(TOP_REPORTS),$(TOP_RESULTS),$(TOP_NETLIST))

# FILL DENSITY
# The fill stage runs its density check only when it fills again, so the check also stands alone here.
.PHONY: check-fill-density
check-fill-density:
	$(FILL_DENSITY) --threads $(FILL_THREADS) --report $(TOP_REPORTS)/fill_density.rpt $(TOP_RESULTS)/6_final_filled.gds

# FILL KEEP-OUT
# No fill of the top below TopMetal1 inside a partition's outline.
.PHONY: check-fill-keepout
check-fill-keepout:
	$(FILL_KEEPOUT) --report $(TOP_REPORTS)/fill_keepout.rpt $(TOP_RESULTS)/6_final_filled.gds
