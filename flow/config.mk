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
# The outline follows the synthesized cell area until RTL freeze, when
# IPP_DIE_WIDTH and IPP_DIE_HEIGHT (um) fix it.
export IPP_DIE_WIDTH ?=
export IPP_DIE_HEIGHT ?=
export IPP_TARGET_UTILIZATION = 0.56
export IPP_ASPECT_RATIO = 1.6
export IPP_REGION_UTILIZATION = 0.60
export CORE_MARGIN = 10.08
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
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(IPP_FLOW)/macros.tcl
export TAPCELL_TCL = $(IPP_FLOW)/rows.tcl
export PDN_TCL = $(IPP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(IPP_FLOW)/taps.tcl
export IPP_CHIP_STRAP_PITCH = 37.8

# Placement
export PRE_IO_PLACEMENT_TCL = $(IPP_FLOW)/pins.tcl
export PLACE_DENSITY = 0.56
export POST_GLOBAL_PLACE_TCL = $(IPP_FLOW)/scan_insert_hook.tcl
export SKIP_REPORT_METRICS = 1
