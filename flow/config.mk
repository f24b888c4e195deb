# Layout flow settings for ati_engine (OpenROAD-flow-scripts variables)
export DESIGN_NAME = ati_engine
export PLATFORM = ihp-sg13g2

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN_ROOT := $(abspath $(FLOW_SCRIPTS)/..)
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist

# design and libraries
export SDC_FILE = $(DESIGN_ROOT)/constraints/flow.sdc
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(SRAM_VIEWS)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAMS),$(SRAM_VIEWS)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAMS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAMS),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAMS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
export FLOORPLAN_UTILIZATION = 53
export CORE_ASPECT = 2
export CORE_MARGIN = 7.5
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export STREAM_PIN_ORDER = $(FLOW_SCRIPTS)/dma_pin_order.txt
export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3

# macros, rows and power grid
export MACRO_PLACE_HALO = 5 5
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/keepouts.tcl
export TILE_CHANNEL = 80
export TILE_MOUTH = 60
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# spare cells
# Clusters of the mix on a grid of the core, fixed on free sites once the grid is in, so that every standard cell
# will lie within 200 um (Manhattan) of one. 4.0's 11 x 6 reached 195.5 um; 12 x 7 keeps a margin of more than 10 um.
export POST_PDN_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SPARE_MIX = $(FLOW_SCRIPTS)/spare_mix.txt
export SPARE_COLUMNS = 12
export SPARE_ROWS = 7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/unfence.tcl
export SCAN_CHAINS = 8
# Longest hop between two flops of a chain that the floorplan check allows. Columns of flops cross a bank or an
# empty stretch of core of up to about 400 um; 4.0's rows jumped up to 1,846 um across the upper tile row.
export SCAN_MAX_HOP = 500
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# clock tree, routing and fill, kept apart so that a change there leaves the placement as it is
include $(FLOW_SCRIPTS)/clock_tree.mk
include $(FLOW_SCRIPTS)/routing.mk
