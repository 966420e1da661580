# Catfish-IPP design configuration for OpenROAD-flow-scripts

IPP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
IPP_FLOW := $(IPP_ROOT)/flow

# Design
export DESIGN_NAME = ipp
export DESIGN_NICKNAME = ipp
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(addprefix $(IPP_ROOT)/,$(shell cat $(IPP_ROOT)/rtl/files.txt))
export SDC_FILE = $(IPP_ROOT)/constraints/ipp_flow.sdc
# The RTL's default recycling depth is built. RECYCLE_DEPTH on the make
# command line overrides it for sizing trials only.
ifneq ($(RECYCLE_DEPTH),)
export VERILOG_TOP_PARAMS = RECYCLE_DEPTH $(RECYCLE_DEPTH)
endif

# Libraries
# The 256x16 is only in the PDK's SRAM library, so both macros come from there.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The ABC area script maps for delay on this kit. The default speed script
# gave slower logic and more cells at this size.
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8573

# Floorplan
# The outline is fixed at RTL freeze (um). Left empty, it follows the
# synthesized cell area.
export IPP_DIE_WIDTH ?= 2016.00
export IPP_DIE_HEIGHT ?= 1260.00
export IPP_TARGET_UTILIZATION = 0.56
export IPP_ASPECT_RATIO = 1.6
export IPP_REGION_SPREAD = 0.04
export CORE_MARGIN = 10.08
# The arrangement of the SRAMs and the sizes below are derived in the
# floorplan document. Channels are SRAM edge to SRAM edge, and the band takes
# the height left. IPP_FENCES holds gates in regions for global placement, as
# "name owner-pattern region,region ..." (see flow/macros.tcl).
export IPP_ARRANGEMENT ?= rows
export IPP_CHANNEL_A ?= 95.0
export IPP_CHANNEL_B ?= 87.0
export IPP_SPINE_WIDTH ?= 57.50
export IPP_EAST_WIDTH ?= 80.00
export IPP_SIDE_HALO ?= 10.0
export IPP_LINE_WIDTH ?= 0
export IPP_COUNTER_WIDTH ?= 0
export IPP_FENCES ?= line {^u_(lane_rx|delineate|ingress_fifo)\.} west
export PRE_FLOORPLAN_TCL = $(IPP_FLOW)/outline.tcl
export MAKE_TRACKS = $(IPP_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(IPP_FLOW)/route_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export REMOVE_ABC_BUFFERS = 1

# Scan
# scan_replace crashes on IHP once the grid exists, so it runs at the end of
# the floorplan step. SCAN=0 leaves scan out, for trials only.
SCAN ?= 1
export IPP_SCAN = $(SCAN)
export POST_FLOORPLAN_TCL = $(IPP_FLOW)/scan_replace_hook.tcl

# Macros and grid
export MACRO_PLACE_HALO ?= 10 10
export MACRO_PLACEMENT_TCL = $(IPP_FLOW)/macros.tcl
export TAPCELL_TCL = $(IPP_FLOW)/rows.tcl
export PDN_TCL = $(IPP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(IPP_FLOW)/taps.tcl
export IPP_CHIP_STRAP_PITCH = 37.8

# Placement
export PRE_IO_PLACEMENT_TCL = $(IPP_FLOW)/pins.tcl
export PLACE_DENSITY = 0.56
# Repair from placement resizing on builds without sg13g2_buf_1: make passes
# IPP_REPAIR_DONT_USE to those stages (mk/flow.mk), and global placement's
# own buf_1 become buf_2 (flow/weak_buffers.tcl). The repairs' estimate of a
# net is far shorter than its routed wire here, and in run flow-b352dcd the
# worst setup path at slow (u_multicast.cl_addr_q[7], -0.127 ns) ran through
# five buf_1 fanout buffers of global placement that drove 34 to 118 fF once
# routed, 2.6 ns in all. Synthesis and global placement keep the cell: with
# it out of the whole flow (run flow-dabb245) the netlist and placement
# changed, and detailed routing did not converge in time. The platform adds
# its own cells to this list.
export DONT_USE_CELLS = $(IPP_REPAIR_DONT_USE)
# Global placement runs its timing and routability passes. They were off from
# place-5 to route-10, because the rest of the core diverged beside the fenced
# west column in those trials. With the present fence, synthesis and scan
# steps they converged in every run from fp1b and o1 on, and the timing pass
# keeps the paths between the units short before repair sees them.
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(IPP_FLOW)/scan_insert_hook.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# Liberty's fanout limit of 8 binds the clock nets too, so a leaf cluster
# holds 8 sinks at most and the trunk gets a buffer every 100 um. Timing
# repair runs in POST_CTS_TCL, once the port delays have been read again
# against the built tree. Left to itself the builder uses sg13g2_buf_16
# throughout, and 2,483 of them did not fit the west column (run cts-1).
# With buf_8 throughout, the tree was 13.7% of the start area in release
# 1.0. A tree of buf_4 below the root (runs tm10 and tm11) was only 9,000 um2
# smaller, since the leaves were clustered again more often, and it clocked
# the registers 0.6 ns later at slow, so buf_8 stays.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
# The tree's default-width rule doubled the tracks of its trunk nets, and
# those over the SRAM rows, where only TopMetal1 is left, kept global
# routing from converging (run route-2). CTS_ARGS replaces the settings
# above, so they are given again as flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
	-buf_list "$(CTS_BUF_LIST)" -apply_ndr none
export PRE_CTS_TCL = $(IPP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(IPP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export IPP_SDC = $(SDC_FILE)
export IPP_SRAM_CLOCK_ADVANCE = 1.3
# After the tree, a leaf net is clustered again where a sink lies farther
# than IPP_CLOCK_LEAF_REACH (um) from its driver, or its slew at slow is
# estimated over IPP_CLOCK_LEAF_SLEW (ns). Both are set below what the
# estimate alone would allow, because routed leaves in the channels ran up
# to 3.8 times their estimated length (route-10).
export IPP_CLOCK_LEAF_REACH = 150
export IPP_CLOCK_LEAF_SLEW = 0.10
# A clock gate that drives one buffer farther than IPP_CLOCK_GATE_REACH (um)
# gets that buffer beside it.
export IPP_CLOCK_GATE_REACH = 60
# Port registers of one leaf that arrive more than IPP_PORT_REGISTER_LATE (ns)
# after the mean of their clock's port registers at slow move to an earlier
# net of their branch.
export IPP_PORT_REGISTER_LATE = 0.3
# Repair aims past zero at setup by a margin that is provisional until a run
# without detours gives the difference between global-route and extracted
# slack. The final report records it for the worst endpoints of every run.
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.05

# Routing
# Tracks and the layer adjustments are set in the floorplan (tracks.tcl and
# route_layers.tcl), and route_pre.tcl sets the reserves of Metal3, Metal5 and
# TopMetal1 for global routing. Antenna repair runs
# at global route and up to three times after detailed route.
export PRE_GLOBAL_ROUTE_TCL = $(IPP_FLOW)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(IPP_FLOW)/route_post.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Final
export USE_FILL = 0
