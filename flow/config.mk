PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow
MACRO_VIEWS ?= $(PROJECT_DIR)/build/macros
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
MEMORIES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# design
export DESIGN_NAME = eolienne_ndc
export DESIGN_NICKNAME = eolienne_ndc
export PLATFORM = sky130hd
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/eolienne_ndc.v
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export NUM_CORES = 8

# libraries
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(MACRO_VIEWS)/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(MACRO_VIEWS)/$(memory).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export DONT_USE_CELLS = $(shell grep -v '^\#' $(PROJECT_DIR)/setup/dont_use.txt)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/setup/layer_rc.tcl

# setup margins by stage
# The hooks of the floorplan, the clock tree and global routing set each
# repair's margin from this table; the floorplan's repair, the last before
# placement is timed, takes the placement margin.
export SETUP_MARGINS_FILE = $(PROJECT_DIR)/setup/margins.txt

# floorplan
export CORE_UTILIZATION = 46
export CORE_ASPECT_RATIO = 0.5
export MACRO_PLACE_HALO = 5 5
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/channels.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# pins and placement
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PLACE_DENSITY = 0.30
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/tie_padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl

# routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# clock tree
# The trunk and memory branches are built by clock_tree.tcl, the tree builder
# fills in below them, and timing is repaired once port delays follow the tree.
export CLOCK_TREE_CELLS = $(shell grep -v '^\#' $(PROJECT_DIR)/setup/clock_tree_cells.txt)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree.tcl
export CTS_ARGS = -buf_list {$(CLOCK_TREE_CELLS)} $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_repair.tcl
export PROJECT_SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export HOLD_SLACK_MARGIN = 0.15

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/antennas.tcl

# fill
export USE_FILL = 1

# stream
export ADDITIONAL_GDS = $(foreach memory,$(MEMORIES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(memory).gds)
