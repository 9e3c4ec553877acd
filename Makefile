.PHONY: setup synth equivalence FORCE

# technology set-up
KIT := $(PDK_ROOT)/sky130A
MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_DIR := build/macros
MACRO_VIEWS := $(foreach macro,$(MACROS),$(MACRO_DIR)/$(macro).lib $(MACRO_DIR)/$(macro).lef)

setup: setup/dont_use.txt setup/clock_tree_cells.txt setup/layer_rc.tcl $(MACRO_VIEWS)

setup/dont_use.txt setup/clock_tree_cells.txt &: setup/cell_list.tcl
	tclsh setup/cell_list.tcl $(KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
		$(FLOW_HOME)/platforms/sky130hd/config.mk setup

setup/layer_rc.tcl: setup/derive_layer_rc.tcl setup/rc_fit.txt
	tclsh setup/derive_layer_rc.tcl $(KIT) setup/rc_fit.txt $@

$(MACRO_DIR)/%.lib $(MACRO_DIR)/%.lef: setup/macro_views.tcl
	tclsh setup/macro_views.tcl $(KIT)/libs.ref/sky130_sram_macros $(MACRO_DIR) $*

# synthesis
LANES ?= 8
SYNTH_DIR ?= build/synth
SYNTH_SOURCES := $(sort $(wildcard rtl/*.v))

synth: $(SYNTH_DIR)/eolienne_ndc.v

equivalence: $(SYNTH_DIR)/equivalence.json

$(SYNTH_DIR)/lanes: FORCE
	mkdir -p $(@D)
	echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

include tools/tools.mk

# floorplan and placement
# The flow starts from the synthesized netlist, so make is told that the
# flow's own synthesis results are up to date (-o). A change to any hook or
# setting starts the layout again from the floorplan.
.PHONY: floorplan place check-floorplan place-congestion

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/sky130hd/eolienne_ndc/base
FLOW_REPORTS := $(FLOW_WORK)/reports/sky130hd/eolienne_ndc/base
FLOW_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(abspath $(MACRO_VIEWS)))
FLOW_VIEWS := flow/write_def.tcl flow/picture.tcl flow/congestion.tcl
FLOW_INPUTS := flow/config.mk $(filter-out $(FLOW_VIEWS),$(wildcard flow/*.tcl)) setup/dont_use.txt setup/layer_rc.tcl \
	$(MACRO_VIEWS)
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) $(FLOW_TOOLS) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

floorplan: $(FLOW_RESULTS)/2_floorplan.def

place: $(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/3_place.def $(FLOW_WORK)/place.png

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/eolienne_ndc.v
	mkdir -p $(@D)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: constraints/flow.sdc
	mkdir -p $(@D)
	cp $< $@

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc constraints/func.sdc $(FLOW_INPUTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	$(FLOW_MAKE) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb
	rm -f $(FLOW_RESULTS)/3_*
	$(FLOW_MAKE) place

$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_RESULTS)/2_floorplan.odb
	FLOW_ODB=$< FLOW_DEF=$@ $(FLOW_SCRIPT_RUN) flow/write_def.tcl

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb
	FLOW_ODB=$< FLOW_DEF=$@ $(FLOW_SCRIPT_RUN) flow/write_def.tcl

$(FLOW_WORK)/place.png: $(FLOW_RESULTS)/3_place.def flow/picture.tcl
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$< FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init flow/picture.tcl

place-congestion: $(FLOW_RESULTS)/3_place.odb
	FLOW_ODB=$< FLOW_REPORT=$(FLOW_REPORTS)/3_place_congestion.rpt \
		MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
		$(FLOW_SCRIPT_RUN) flow/congestion.tcl

check-floorplan: $(FLOW_RESULTS)/3_place.def
	CHECK_DEF=$< CHECK_LEFS="$(FLOW_LEFS)" CHECK_NETLIST=$(SYNTH_DIR)/eolienne_ndc.v CHECK_CONFIG=flow/config.mk \
		openroad -exit -no_init scripts/check_floorplan.tcl
