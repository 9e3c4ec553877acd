include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
REL12_SCRIPTS := $(PROJECT_DIR)/flow/rel12

# release 1.1's function
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/eco/synth/eolienne_ndc.v

# pins where release 1.1's abstract has them
export PRE_IO_PLACEMENT_TCL = $(REL12_SCRIPTS)/pins.tcl
export REL12_PIN_ABSTRACT = $(PROJECT_DIR)/views/1.1/eolienne_ndc.lef

# setup margins of release 1.2
export SETUP_MARGINS_FILE = $(PROJECT_DIR)/setup/margins_rel12.txt

# clock tree
# clk is built level by level by clock_tree.tcl, and the tree builder
# builds hclk alone.
export PRE_CTS_TCL = $(REL12_SCRIPTS)/clock_tree.tcl
export POST_CTS_TCL = $(REL12_SCRIPTS)/clock_repair.tcl
# gate copies: each drives leaf inputs within a design load of 45 fF with
# wire, each leaf input taken at 5 fF (clkbuf_8's 3.9 to clkbuf_16's 7.4);
# 0 gives each gated leaf a copy of its own, and REL12_COPY_EACH 1 a copy of
# its own to each leaf of a group, at the group's place
export REL12_COPY_LOAD ?= 45
export REL12_COPY_PIN ?= 5
export REL12_COPY_EACH ?= 0
# a copy under its design load stands toward its tap by the wire that brings
# it there, within REL12_COPY_WIRE um (REL12_COPY_FILL 1); with 0, only a
# copy of a single leaf does, by REL12_COPY_WIRE
export REL12_COPY_FILL ?= 1
export REL12_COPY_WIRE ?= 400
# load of a root, its run from the roots' place included, in fF
export REL12_ROOT_LOAD ?= 300
# levels counted from the feed as level 1, whose buffers may take clock
# delay buffers as the leaves (level 6) do: the taps and the cluster drivers
export REL12_DELAY_LEVELS ?= 4 5
# 1: the tree's sizes are taken again on the global routes (not used)
export REL12_GRT_BALANCE ?= 0
# 1: the tree's sizes are taken again on the routed wires, extracted with
# the kit's rules at the slow corner's maximum RC, and the changed cells'
# nets routed again
export POST_DETAIL_ROUTE_TCL = $(REL12_SCRIPTS)/detail_route.tcl
export REL12_ROUTE_BALANCE ?= 1
export REL12_RCX_RULES ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# power recovery after the tree and on the global routes, each down to its
# stage's setup margin
export POST_GLOBAL_ROUTE_TCL = $(REL12_SCRIPTS)/global_route.tcl
