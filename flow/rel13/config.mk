include $(dir $(lastword $(MAKEFILE_LIST)))../rel12/config.mk
REL13_SCRIPTS := $(PROJECT_DIR)/flow/rel13

# spare cells
# Groups are placed after global placement and repair, legalized with the
# rest and then held in place; each free output pin keeps a met1 blockage
# over it through detailed routing, and a pin that other nets still shut
# in is opened again once the routes stand (route_done.tcl).
export PRE_DETAIL_PLACE_TCL = $(REL13_SCRIPTS)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(REL13_SCRIPTS)/place_done.tcl
export PRE_DETAIL_ROUTE_TCL = $(REL13_SCRIPTS)/detail_route.tcl
# every standard cell within 95 um of a group's centre as placed, and every
# point of the rows within 98 um, since repair and the clock tree step add
# buffers later where no cell stood (186 um from a group with the rows left
# out, run h02)
export SPARE_COVER_UM ?= 95
export SPARE_ROW_COVER_UM ?= 98

# repair aims 10% under the slew limit: one select net ended at 1.201 ns at
# ss on the routed wires against 1.2 ns (run h02)
export SLEW_MARGIN ?= 10

# the arms may take clock delay buffers too: with the spares in place the
# arms' subtrees spread over 0.22 ns on the routed wires, and the skew
# figure came to 0.600 ns with delay buffers at the taps, cluster drivers
# and leaves alone (run h02)
export REL12_DELAY_LEVELS = 3 4 5

# after detailed routing, release 1.2's sizing of the tree on the routed
# wires, then the free spare outputs that other nets shut in opened again
export POST_DETAIL_ROUTE_TCL = $(REL13_SCRIPTS)/route_done.tcl
