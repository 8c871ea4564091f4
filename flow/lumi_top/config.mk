# DESIGN
export DESIGN_NAME = lumi_top
export DESIGN_NICKNAME = lumi_top
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(LUMI_ROOT)/constraints/lumi_top.sdc

# LIBRARIES
# The pad views come with the platform once FOOTPRINT_TCL is set. The partition's views are its own, or the early
# ones under the top's build folder until it has them.
export TOP_SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
export QUAD_MASTER = lumi_quad
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(TOP_SRAM).lef $(TOP_QUAD_VIEWS)/lumi_quad.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(TOP_QUAD_VIEWS)/lumi_quad_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(TOP_QUAD_VIEWS)/lumi_quad_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# CELL LIST
# Pads are kept out of every repair, as they would otherwise serve as buffers.
export DONT_USE_CELLS = $(strip $(file < $(LUMI_CELLS)/dont_use.txt)) sg13g2_IOPad*
export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_2 A X
export CTS_BUF_LIST = $(strip $(file < $(LUMI_CELLS)/clock_buffers.txt))

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export POST_SYNTH_TCL = $(LUMI_ROOT)/flow/lumi_top/synth_checks.tcl

# FLOORPLAN
# Channel is the free width between a partition and an SRAM pair, and strip the gap between the pin edges of a pair.
# The partitions' ports lie along the channels within about 250 um of the inner corners, and at 15 um the channels
# overflowed at global routing with the wires that run along them to those ports. 28 um stays under the limit of
# 30 um once the arms are rounded to whole sites and rows.
export TOP_CHANNEL = 28
export TOP_SRAM_STRIP = 70
export TOP_SRAM_HALO = 8
export TOP_RING_SPACE = 40
export TOP_PAD_PITCH = 90
export PRE_FLOORPLAN_TCL = $(LUMI_ROOT)/flow/lumi_top/outline.tcl
export FOOTPRINT_TCL = $(LUMI_ROOT)/flow/lumi_top/pads.tcl
export POST_FLOORPLAN_TCL = $(LUMI_ROOT)/flow/lumi_top/floorplan.tcl
export MAKE_TRACKS = $(LUMI_ROOT)/flow/lumi_top/tracks.tcl
export FASTROUTE_TCL = $(LUMI_ROOT)/flow/lumi_top/layers.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal2
export TAPCELL_TCL = $(LUMI_ROOT)/flow/lumi_top/rows.tcl
# Spare clusters and the metal revision ties are placed on the cut rows. Every point of the top's rows must lie
# within SPARE_LIMIT um of a cluster's centre, and the grid aims at SPARE_REACH to leave room for snapping.
export POST_TAPCELL_TCL = $(LUMI_ROOT)/flow/lumi_top/spares.tcl
export SPARE_LIMIT = 200
export SPARE_REACH = 192
export PDN_TCL = $(LUMI_ROOT)/flow/lumi_top/pdn.tcl
export POST_PDN_TCL = $(LUMI_ROOT)/flow/lumi_top/pdn_checks.tcl

# PLACEMENT
export DONT_BUFFER_PORTS = 1
# The top's cells fill about a third of the free rows. A target density of 0.7 keeps them near the centre and
# their pins instead of spread over every arm, which shortens the wires by a quarter.
export PLACE_DENSITY = 0.7
# Placement is not timing driven. In that mode the placer strung about 5,300 buffers along the long reset and
# scan enable nets (+16% of the area), pushed cells over the pairs and left the reset as a chain of 40 buffers.
# The resize step builds the trees for those nets instead.
export GPL_TIMING_DRIVEN = 0
# The top's scan segments are stitched by location after a first placement, ahead of the partitions' chains.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LUMI_ROOT)/flow/lumi_top/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(LUMI_ROOT)/flow/lumi_top/trees.tcl
export POST_DETAIL_PLACE_TCL = $(LUMI_ROOT)/flow/common/place_report.tcl
export PLACE_REPORT_ENDPOINTS = 5
export PLACE_REPORT_PATHS = 2
export PLACE_REPORT_FIELDS = fanout capacitance slew

# CLOCK TREE
# The kit limits fanout to 8 on clock nets too, so leaf clusters hold 8 sinks at most. The trunks from the pads
# to the centre are 1 mm and more, so the root asks for a buffer every 100 um, which the tree builder raises to
# 40 rows (151.2 um). The flags stand in full because CTS_ARGS replaces the flow's own. The partitions' clock pins are balanced by the insertion delay in their timing views.
# The tree's nets keep the default spacing, because with double spacing on its upper levels global routing
# overflowed on TopMetal2 and at the partitions' inner corners.
export CTS_CLUSTER_SIZE = 8
# Without a diameter, leaves along the channels gathered registers spread over 400 um, whose clock pins then
# switched in 229 ps at the typical corner against the limit of 150.
export CTS_CLUSTER_DIAMETER = 100
export CTS_MAX_SKEW = 0.15
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
    -buf_list "$(CTS_BUF_LIST)" -max_skew $(CTS_MAX_SKEW) -distance_between_buffers $(CTS_BUF_DISTANCE) -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
# The clk_core trunk is placed ahead of the tree builder, which then builds only below its ends.
export PRE_CTS_TCL = $(LUMI_ROOT)/flow/lumi_top/clock_trunk.tcl
export TOP_CONSTRAINTS = $(LUMI_ROOT)/constraints/lumi_top.sdc
export POST_CTS_TCL = $(LUMI_ROOT)/flow/lumi_top/cts.tcl
# Hold repair keeps 0.05 ns in hand at the flops, 0.1 ns at the SRAM inputs, whose hold times are long, and
# 0.35 ns at the ADC capture flops, whose input wires from the pads read short before routing.
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
export TOP_SRAM_HOLD_MARGIN = 0.1
export TOP_CAPTURE_HOLD_MARGIN = 0.35
# Repair aims 20% under the capacitance limits, because four bank registers driving SRAM inputs ended 12 to 16%
# over theirs after routing.
export CAP_MARGIN = 20

# ROUTING
# The channel corners settle only after many rounds of rerouting, so global routing gets 100 in place of 30.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(LUMI_ROOT)/flow/lumi_top/grt_fences.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# After detailed routing, drivers that the extracted wires put over a Liberty limit are repaired and their nets
# routed again.
export POST_DETAIL_ROUTE_TCL = $(LUMI_ROOT)/flow/lumi_top/route_hooks.tcl
export TOP_RC_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
export TOP_ECO_CAP_MARGIN = 11
export TOP_ECO_HOLD_MARGIN = 0.05
# Then the top is timed at the fast corner with the kit's cell Liberty, which the flat timing and the partition's
# views read, and the fast corner's capacitance, 12% under the nominal. Each endpoint under the release's
# +0.02 ns, with 0.02 ns for the difference between that extraction and sign-off's, gets a delay cell ahead of it.
# Its LEFs and Liberty, TOP_KIT_HOLD_LEFS and TOP_KIT_HOLD_LIBS, come from the top's make file.
export TOP_KIT_HOLD_CAP_FACTOR = 0.88
export TOP_KIT_HOLD_TARGET = 0.04
export TOP_KIT_HOLD_ROUNDS = 2
export TOP_KIT_HOLD_CELL = sg13g2_dlygate4sd3_1

# Decap cells break the kit's M1.b beside some cells, so the rows are filled with plain fill cells alone.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# FINISH
# Metal and active fill by the platform's density rules.
export USE_FILL = 1
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(TOP_SRAM).gds $(TOP_QUAD_GDS)
