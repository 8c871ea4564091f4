# DESIGN
export DESIGN_NAME = lumi_quad
export DESIGN_NICKNAME = lumi_quad
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(QUAD_RTL)
export SDC_FILE = $(LUMI_ROOT)/constraints/lumi_quad.sdc

# LIBRARIES
export QUAD_SRAM = RM_IHPSG13_2P_1024x32_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(QUAD_SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(QUAD_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(QUAD_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(QUAD_SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# CELL LIST
export DONT_USE_CELLS = $(strip $(file < $(LUMI_CELLS)/dont_use.txt))
export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_2 A X
export CTS_BUF_LIST = $(strip $(file < $(LUMI_CELLS)/clock_buffers.txt))

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(QUAD_NETLIST)
export POST_SYNTH_TCL = $(LUMI_ROOT)/flow/lumi_quad/synth_checks.tcl

# FLOORPLAN
export QUAD_UTILIZATION = 0.56
export QUAD_EXTRA_HEIGHT = 21
# Core of the outline that 56% gave the release 1.1 cells, kept since RTL freeze so that the partition's abstract
# and the top's die stay as they are
export QUAD_CORE_SIZE = 1020.00 1039.50
export QUAD_SRAM_STRIP = 70
export QUAD_SRAM_HALO = 8
export QUAD_SRAM_HALO_E = 10
export PRE_FLOORPLAN_TCL = $(LUMI_ROOT)/flow/lumi_quad/outline.tcl
export POST_FLOORPLAN_TCL = $(LUMI_ROOT)/flow/lumi_quad/floorplan.tcl
export MAKE_TRACKS = $(LUMI_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(LUMI_ROOT)/flow/lumi_quad/layers.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACE_HALO = $(QUAD_SRAM_HALO) $(QUAD_SRAM_HALO)
export TAPCELL_TCL = $(LUMI_ROOT)/flow/lumi_quad/rows.tcl
# Spare clusters go in once the rows stand, so that the grid, the placer and the tree builder all see them. Every
# row point lies within the reach of a cluster centre, and the clusters keep the clearance from the SRAM halos, the
# bands along the port spans and the corridor below the lower SRAM's SE corner. The strip between the SRAMs is taken
# only where nothing outside it reaches its rows. The outline is set before them, from the design's own cells.
export QUAD_SPARE_REACH = 200
export QUAD_SPARE_CLEARANCE = 20
export QUAD_SPARE_PORT_DEPTH = 60
export QUAD_SPARE_CORNER_WIDTH = 60
export QUAD_SPARE_SHARE_MIN = 1.0
export QUAD_SPARE_SHARE_MAX = 1.5
export POST_TAPCELL_TCL = $(LUMI_ROOT)/flow/lumi_quad/spares.tcl
export PDN_TCL = $(LUMI_ROOT)/flow/lumi_quad/pdn.tcl
export POST_PDN_TCL = $(LUMI_ROOT)/flow/lumi_quad/pdn_checks.tcl

# PLACEMENT
export QUAD_PORT_BUFFER = sg13g2_buf_2
export BUFFER_PORTS_ARGS = -buffer_cell $(QUAD_PORT_BUFFER)
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export PRE_IO_PLACEMENT_TCL = $(LUMI_ROOT)/flow/lumi_quad/pins.tcl
# Both chains are stitched by location once the first global placement has put the flops down. The scan ports sit
# at the inner SE corner, so each chain starts and ends there.
export SCAN_CORNER = SE
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LUMI_ROOT)/flow/common/scan_stitch.tcl
# The placer's density follows from the free rows, with a wide margin: at 0.05 over the least density the cells
# packed round the corners of the lower SRAM and global routing overflowed there.
export PLACE_DENSITY_LB_ADDON = 0.15
# Placement is not timing driven, because that mode buffers the long reset and scan enable nets before the
# cells are legal and overshoots the planned utilization. The resize step repairs them instead.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(LUMI_ROOT)/flow/lumi_quad/place_checks.tcl
# Repair buffers a net whose slew comes within 40% of the limit. Legalization can move a cell that global placement
# left over the lower SRAM into the strip, across the SRAM from its driver, and such a net over the SRAM reads about
# 45% more capacitance once routed than at global routing. At 20% one of them stayed 12% over the slow limit.
export SLEW_MARGIN = 40
export POST_DETAIL_PLACE_TCL = $(LUMI_ROOT)/flow/common/place_report.tcl
export PLACE_REPORT_PATHS = 5

# CLOCK TREE
# The kit limits fanout to 8 on clock nets too, so leaf clusters hold 8 sinks at most. The flags stand in full
# because CTS_ARGS replaces the flow's own.
export CTS_CLUSTER_SIZE = 8
# Without a bound the tree builder spends skew on data paths. 0.15 ns keeps the registers on the ports well within
# the 300 ps of their mean arrival that the port budgets allow.
export CTS_MAX_SKEW = 0.15
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
    -buf_list "$(CTS_BUF_LIST)" -max_skew $(CTS_MAX_SKEW)
export SKIP_CTS_REPAIR_TIMING = 1
export QUAD_CONSTRAINTS = $(LUMI_ROOT)/constraints/lumi_quad.sdc
export POST_CTS_TCL = $(LUMI_ROOT)/flow/lumi_quad/cts.tcl
# Hold repair keeps 0.05 ns in hand at the flops and 0.1 ns at the SRAM inputs, whose hold times are long and grow
# with the extracted wires.
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
export QUAD_SRAM_HOLD_MARGIN = 0.1

# ROUTING
# Antenna repair runs after global routing and again after detailed routing, five rounds each at most.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Decap cells break the kit's M1.b beside some cells, so the rows are filled with plain fill cells alone.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# FINISH
# Metal5 fill of the partition's own (flow/lumi_quad/fill.tcl).
export USE_FILL = 1
export QUAD_FILL_RULES = $(LUMI_ROOT)/flow/lumi_quad/fill.json
export PRE_DENSITY_FILL_TCL = $(LUMI_ROOT)/flow/lumi_quad/fill.tcl
export POST_FINAL_REPORT_TCL = $(LUMI_ROOT)/flow/lumi_quad/final_checks.tcl
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(QUAD_SRAM).gds
