.PHONY: setup synth equivalence FORCE

# content stamps
# A stamp is rewritten only when the content of its inputs changes, so that a
# fresh checkout over a kept build folder redoes only the stages whose inputs
# really changed.
STAMPS := build/stamps

define content_stamp
$(STAMPS)/$(1): $(2) FORCE
	mkdir -p $(STAMPS)
	sha256sum $(2) | cmp -s - $$@ || sha256sum $(2) > $$@
endef

# technology set-up
KIT := $(PDK_ROOT)/sky130A
MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_DIR := build/macros
MACRO_VIEWS := $(foreach macro,$(MACROS),$(MACRO_DIR)/$(macro).lib $(MACRO_DIR)/$(macro).lef)

setup: setup/dont_use.txt setup/clock_tree_cells.txt setup/layer_rc.tcl setup/layer_rc_kit.tcl $(MACRO_VIEWS)

setup/dont_use.txt setup/clock_tree_cells.txt &: setup/cell_list.tcl
	tclsh setup/cell_list.tcl $(KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
		$(FLOW_HOME)/platforms/sky130hd/config.mk setup

setup/layer_rc.tcl: setup/derive_layer_rc.tcl setup/rc_fit.txt
	tclsh setup/derive_layer_rc.tcl $(KIT) setup/rc_fit.txt $@

setup/layer_rc_kit.tcl: setup/derive_layer_rc.tcl setup/rc_kit.txt
	tclsh setup/derive_layer_rc.tcl $(KIT) setup/rc_kit.txt $@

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

# release 1.1 sources and synthesis, defined ahead of the synthesis rules
ECO := build/eco
ECO_SOURCES := $(ECO)/src
ECO_SYNTH := $(ECO)/synth

# release 1.3.1 sources and synthesis
HOLD := build/hold
HOLD_SOURCES := $(HOLD)/src
HOLD_SYNTH := $(HOLD)/synth
HOLD_MAP := $(HOLD)/map

# release 1.4 sources and synthesis, at the grade's clk period
REL14 := build/rel14
REL14_SOURCES := $(REL14)/src
REL14_SYNTH := $(REL14)/synth
REL14_PLACED := $(REL14)/placed
REL14_PERIOD := 10.0

include tools/tools.mk

# floorplan and placement
# The flow starts from the synthesized netlist, so make is told that the
# flow's own synthesis results are up to date (-o). A change to any hook or
# setting starts the layout again from the floorplan.
.PHONY: floorplan place check-floorplan place-congestion

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_CONFIG ?= flow/config.mk
FLOW_NETLIST ?= $(SYNTH_DIR)/eolienne_ndc.v
FLOW_STAMP ?= flow
LAYOUT_PICTURE ?= doc/layout.png
FLOW_RESULTS := $(FLOW_WORK)/results/sky130hd/eolienne_ndc/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/sky130hd/eolienne_ndc/$(FLOW_VARIANT)
FLOW_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(abspath $(MACRO_VIEWS)))
FLOW_VIEWS := flow/write_def.tcl flow/picture.tcl flow/congestion.tcl flow/layout_picture.tcl
FLOW_INPUTS := flow/config.mk $(filter-out $(FLOW_VIEWS),$(wildcard flow/*.tcl)) setup/dont_use.txt setup/layer_rc.tcl \
	setup/margins.txt $(MACRO_VIEWS) $(FLOW_VARIANT_INPUTS)
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	FLOW_VARIANT=$(FLOW_VARIANT) WORK_HOME=$(FLOW_WORK) $(FLOW_TOOLS) -o $(FLOW_RESULTS)/1_2_yosys.v \
	-o $(FLOW_RESULTS)/1_2_yosys.sdc

floorplan: $(FLOW_RESULTS)/2_floorplan.def

place: $(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/3_place.def $(FLOW_WORK)/place.png

$(eval $(call content_stamp,$(FLOW_STAMP),$(FLOW_NETLIST) constraints/flow.sdc constraints/func.sdc $(FLOW_INPUTS)))

$(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc &: $(STAMPS)/$(FLOW_STAMP)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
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
	CHECK_DEF=$< CHECK_LEFS="$(FLOW_LEFS)" CHECK_NETLIST=$(FLOW_NETLIST) CHECK_CONFIG=flow/config.mk \
		CHECK_MACROS_FROM="$(CHECK_MACROS_FROM)" openroad -exit -no_init scripts/check_floorplan.tcl

# continuous integration
# ci-flow builds through placement and then runs every check on the placed
# design, so that one run shows all that fails
.PHONY: ci signoff ci-flow check-placed equivalence-placed signoff-early

PLACED_LIBERTY := $(KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(filter %.lib,$(abspath $(MACRO_VIEWS)))

$(PLACED_DIR)/eolienne_ndc.v $(PLACED_DIR)/functional.v &: $(FLOW_RESULTS)/3_place.odb flow/write_netlist.tcl
	mkdir -p $(PLACED_DIR)
	FLOW_ODB=$< FLOW_NETLIST=$(PLACED_DIR)/eolienne_ndc.v FLOW_FUNCTIONAL_NETLIST=$(PLACED_DIR)/functional.v \
		$(FLOW_SCRIPT_RUN) flow/write_netlist.tcl

check-placed: $(FLOW_RESULTS)/3_place.def
	mkdir -p $(PLACED_DIR)
	status=0; \
	for mode in func shift; do \
		log=$(PLACED_DIR)/check_placed_$$mode.log; \
		CHECK_DEF=$< CHECK_LEFS="$(FLOW_LEFS)" CHECK_LIBS="$(PLACED_LIBERTY)" CHECK_SDC=constraints/$$mode.sdc \
			openroad -exit -no_init scripts/check_placed.tcl > $$log 2>&1 || { status=1; tail -n 3 $$log; }; \
		grep -E '^(PASS|FAIL|note)' $$log | sed "s/^/$$mode: /"; \
	done; \
	exit $$status

equivalence-placed: $(PLACED_DIR)/equivalence.json

signoff-early: $(FLOW_RESULTS)/3_place.def
	signoff run signoff/eolienne_ndc.toml --early $< --out build/signoff/early -j 4

ci:
	scripts/ci.sh

# every level to GDS, the sign-off command and the own checks; outside CI
signoff:
	scripts/signoff.sh

ci-flow:
	$(MAKE) --no-print-directory synth place
	status=0; \
	for target in check-floorplan check-placed equivalence-placed signoff-early; do \
		$(MAKE) --no-print-directory $$target || { echo "ci-flow: $$target failed"; status=1; }; \
	done; \
	exit $$status

# clock tree, routing and final views
# Each stage starts from the database of the one before and leaves a DEF
# beside its own. Routing is judged at global routing (make grt, with its
# congestion report and picture) before detailed routing starts from it.
.PHONY: cts grt route final layout-report clock-slew clock-breakdown unit-boxes

cts: $(FLOW_RESULTS)/4_cts.def

grt: cts $(FLOW_RESULTS)/5_1_grt.def $(FLOW_WORK)/grt.png

route: grt $(FLOW_RESULTS)/5_route.def

final: route $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds $(LAYOUT_PICTURE)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW_MAKE) cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW_MAKE) grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_*
	$(FLOW_MAKE) route
	$(if $(filter 1,$(FLOW_ANTENNA_ECO)),$(MAKE) --no-print-directory antenna-eco)

# antenna ECO on the routed database
# The router's antenna check credits a driver's diffusion that reaches a
# gate only through wires on the gate's own layer, and sign-off's check does
# not. The nets that sign-off's check fails on the routed layout are routed
# again off met4 in a scratch session (eco/antenna/route.tcl) and put back,
# and the layout is checked again before it replaces the router's.
.PHONY: antenna-eco
ANTENNA_WORK = $(FLOW_WORK)/antenna/$(FLOW_VARIANT)
ANTENNA_FIND = openroad -exit -no_init -threads 4 eco/antenna/find.tcl
antenna-eco:
	rm -rf $(ANTENNA_WORK)
	mkdir -p $(ANTENNA_WORK)
	cp $(FLOW_RESULTS)/5_route.odb $(ANTENNA_WORK)/router.odb
	FLOW_ODB=$(ANTENNA_WORK)/router.odb FLOW_DEF=$(ANTENNA_WORK)/router.def $(FLOW_SCRIPT_RUN) flow/write_def.tcl \
		> $(ANTENNA_WORK)/write_def.log 2>&1 || { tail -n 5 $(ANTENNA_WORK)/write_def.log; exit 1; }
	ANTENNA_LEFS="$(FLOW_LEFS)" ANTENNA_DEF=$(ANTENNA_WORK)/router.def ANTENNA_REPORT=$(ANTENNA_WORK)/router.rpt \
		ANTENNA_NETS=$(ANTENNA_WORK)/nets.txt $(ANTENNA_FIND) > $(ANTENNA_WORK)/find.log 2>&1 \
		|| { tail -n 5 $(ANTENNA_WORK)/find.log; exit 1; }
	grep -h '^antenna_find:' $(ANTENNA_WORK)/find.log
	if [ ! -s $(ANTENNA_WORK)/nets.txt ]; then echo "antenna_eco: the router's layout stands"; exit 0; fi; \
	ANTENNA_LEFS="$(FLOW_LEFS)" ANTENNA_DEF=$(ANTENNA_WORK)/router.def ANTENNA_NETS=$(ANTENNA_WORK)/nets.txt \
		ANTENNA_GUIDES=$(ANTENNA_WORK)/route.guide ANTENNA_DRC=$(ANTENNA_WORK)/route_drc.rpt \
		ANTENNA_ROUTED=$(ANTENNA_WORK)/routed.def $(FLOW_SCRIPT_RUN) eco/antenna/route.tcl > $(ANTENNA_WORK)/route.log 2>&1 \
		|| { tail -n 5 $(ANTENNA_WORK)/route.log; exit 1; }; \
	grep -h '^antenna_route:' $(ANTENNA_WORK)/route.log; \
	python3 eco/antenna/splice.py $(ANTENNA_WORK)/router.def $(ANTENNA_WORK)/routed.def $(ANTENNA_WORK)/nets.txt \
		$(ANTENNA_WORK)/spliced.def || exit 1; \
	ANTENNA_LEFS="$(FLOW_LEFS)" ANTENNA_DEF=$(ANTENNA_WORK)/spliced.def ANTENNA_REPORT=$(ANTENNA_WORK)/spliced.rpt \
		ANTENNA_NETS=$(ANTENNA_WORK)/left.txt $(ANTENNA_FIND) > $(ANTENNA_WORK)/left.log 2>&1 \
		|| { tail -n 5 $(ANTENNA_WORK)/left.log; exit 1; }; \
	grep -h '^antenna_find:' $(ANTENNA_WORK)/left.log; \
	if [ -s $(ANTENNA_WORK)/left.txt ]; then echo "antenna_eco: nets still break a rule"; exit 1; fi; \
	ECO_LEFS="$(FLOW_LEFS)" ECO_DEF=$(ANTENNA_WORK)/spliced.def ECO_OUT=$(FLOW_RESULTS)/5_route.odb \
		$(FLOW_SCRIPT_RUN) eco/antenna/write_layout.tcl > $(ANTENNA_WORK)/write_layout.log 2>&1 \
		|| { tail -n 5 $(ANTENNA_WORK)/write_layout.log; exit 1; }; \
	echo "antenna_eco: $$(wc -w < $(ANTENNA_WORK)/nets.txt) nets routed again, the layout replaces the router's"

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/6_*
	$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FLOW_RESULTS)/4_cts.def $(FLOW_RESULTS)/5_1_grt.def $(FLOW_RESULTS)/5_route.def: %.def: %.odb
	FLOW_ODB=$< FLOW_DEF=$@ $(FLOW_SCRIPT_RUN) flow/write_def.tcl

# stream
# The platform's layer table leaves out the fill layers, so its copy maps
# them to the kit's fill datatype (28). Pin shapes are copied from the pin
# datatype (16) to drawing (20), which the kit's rule deck reads as metal.
FLOW_LAYERS := $(FLOW_WORK)/sky130hd.lyt
FILL_LAYERS := 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'

$(FLOW_LAYERS): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(@D)
	sed "/'met1\.drawing : 68\/20'/ s#)</layer-map>#;$(FILL_LAYERS))</layer-map>#" $< > $@.part
	test `grep -c "met1.FILL : 36/28" $@.part` -eq 1
	mv $@.part $@

$(FLOW_RESULTS)/6_1_merged.gds: $(FLOW_RESULTS)/6_final.def $(FLOW_LAYERS)
	$(FLOW_MAKE) KLAYOUT_TECH_FILE=$(FLOW_LAYERS) do-klayout_tech do-klayout do-gds-merged

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_1_merged.gds flow/pin_shapes.py
	klayout -b -r flow/pin_shapes.py -rd input=$< -rd output=$(@:.gds=.part.gds)
	mv $(@:.gds=.part.gds) $@

# pictures
$(FLOW_WORK)/grt.png: $(FLOW_RESULTS)/5_1_grt.def flow/picture.tcl
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$< FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init flow/picture.tcl

# the picture is drawn before metal fill, which would cover the wires
$(LAYOUT_PICTURE): $(FLOW_RESULTS)/5_route.def flow/layout_picture.tcl
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$< FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init flow/layout_picture.tcl
	test `stat -c %s $@` -lt 300000

# own checks on the routed block
# Each corner is extracted with the kit's rules and timed in each mode, as
# sign-off does. clock-slew fails on a clock pin over the specification's
# limit, or on any run that does not finish.
LAYOUT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
LAYOUT_MODES := func shift
LAYOUT_CHECKS := $(FLOW_WORK)/checks
LAYOUT_RESULTS := $(FLOW_RESULTS)
LAYOUT_ENV = LAYOUT_DEF=$(LAYOUT_RESULTS)/6_final.def LAYOUT_LEFS="$(FLOW_LEFS)" \
	LAYOUT_MACRO_LIBS="$(filter %.lib,$(abspath $(MACRO_VIEWS)))"

clock-slew: $(LAYOUT_RESULTS)/6_final.def scripts/clock_slew.tcl scripts/layout_session.tcl
	mkdir -p $(LAYOUT_CHECKS)
	status=0; \
	for corner in $(LAYOUT_CORNERS); do \
		for mode in $(LAYOUT_MODES); do \
			log=$(LAYOUT_CHECKS)/clock_slew_$${corner}_$$mode.log; \
			$(LAYOUT_ENV) LAYOUT_CORNER=$$corner LAYOUT_MODE=$$mode LAYOUT_SDC=constraints/$$mode.sdc \
				LAYOUT_SPEF=$(LAYOUT_CHECKS)/$${corner}_$$mode.spef \
				openroad -exit -no_init scripts/clock_slew.tcl > $$log 2>&1 || status=1; \
			grep -h '^clock_slew:\|^Error' $$log; \
			grep -q '^clock_slew: PASS' $$log || status=1; \
		done; \
	done; \
	exit $$status

layout-report: $(LAYOUT_RESULTS)/6_final.def scripts/layout_report.tcl scripts/layout_session.tcl
	mkdir -p $(LAYOUT_CHECKS)
	for corner in $(LAYOUT_CORNERS); do \
		log=$(LAYOUT_CHECKS)/layout_report_$$corner.log; \
		$(LAYOUT_ENV) LAYOUT_CORNER=$$corner LAYOUT_MODE=func LAYOUT_SDC=constraints/func.sdc \
			LAYOUT_SPEF=$(LAYOUT_CHECKS)/$${corner}_report.spef \
			openroad -exit -no_init scripts/layout_report.tcl > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
		grep -h '^layout\|^Clock\|setup skew\|latency' $$log; \
	done

# power by group from sign-off's power of each instance at the workload, the
# tree's cells by kind, and the clk path level by level at ss; run after the
# sign-off command on the same layout
BREAKDOWN_POWER ?= build/signoff/eolienne_ndc/power/instances.tsv

clock-breakdown: $(LAYOUT_RESULTS)/6_final.def scripts/clock_breakdown.tcl scripts/layout_session.tcl
	mkdir -p $(LAYOUT_CHECKS)
	$(LAYOUT_ENV) LAYOUT_CORNER=ss_100C_1v60 LAYOUT_MODE=func LAYOUT_SDC=constraints/func.sdc \
		LAYOUT_SPEF=$(LAYOUT_CHECKS)/ss_100C_1v60_breakdown.spef BREAKDOWN_POWER=$(BREAKDOWN_POWER) \
		openroad -exit -no_init -threads 4 scripts/clock_breakdown.tcl > $(LAYOUT_CHECKS)/clock_breakdown.log 2>&1 \
		|| { tail -n 5 $(LAYOUT_CHECKS)/clock_breakdown.log; exit 1; }
	grep -h '^breakdown:' $(LAYOUT_CHECKS)/clock_breakdown.log

# where each unit's registers lie in the routed block
unit-boxes: $(FLOW_RESULTS)/6_final.def scripts/unit_boxes.tcl
	UNIT_DEF=$< UNIT_LEFS="$(FLOW_LEFS)" openroad -exit -no_init scripts/unit_boxes.tcl > $(FLOW_WORK)/unit_boxes.log 2>&1 \
		|| { tail -n 5 $(FLOW_WORK)/unit_boxes.log; exit 1; }
	sed -n '/^unit /,$$p' $(FLOW_WORK)/unit_boxes.log

# hand-off views
# Each corner's timing model and parasitics are written in a session of its
# own, since with several corners loaded a model takes the slow corner's
# clock-to-output at every corner. Each mode's constraints are resolved at
# the slow and the fast corner and merged into one plain SDC. The views are
# then read back in fresh sessions, which fail on any message from reading a
# view, on a pin that the abstract and a model don't share, on a loaded net
# without parasitics, and on port slack that the constraints as handed over
# time differently from sign-off's.
.PHONY: views views-read views-read-fault views-refresh views-report
VIEWS := build/views
SCAN_CHAINS := $(FLOW_REPORTS)/scan_chains.rpt
VIEW_WORK := $(VIEWS)/work
VIEW_RUN := openroad -exit -no_init -threads 4
VIEW_MACRO_LIBS := $(filter %.lib,$(abspath $(MACRO_VIEWS)))
VIEW_SCRIPTS := scripts/write_views.tcl scripts/layout_session.tcl scripts/kit_cuts.tcl scripts/view_checks.tcl \
	scripts/write_block_sdc.tcl scripts/merge_block_sdc.tcl scripts/read_views.tcl scripts/read_gds.py
VIEW_BLOCK_ENV = BLOCK_DEF=$(LAYOUT_RESULTS)/6_final.def BLOCK_LEFS="$(FLOW_LEFS)" BLOCK_MACRO_LIBS="$(VIEW_MACRO_LIBS)"
VIEW_READ_ENV = READ_DIR=$(VIEWS) READ_LEFS="$(FLOW_LEFS)" READ_MACRO_LIBS="$(VIEW_MACRO_LIBS)"
COMMITTED_VIEWS := views

views: $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.gds $(MACRO_VIEWS) $(VIEW_SCRIPTS) constraints/func.sdc \
		constraints/shift.sdc
	rm -rf $(VIEWS)
	mkdir -p $(VIEW_WORK)
	for corner in $(LAYOUT_CORNERS); do \
		log=$(VIEW_WORK)/write_$$corner.log; \
		$(LAYOUT_ENV) LAYOUT_CORNER=$$corner VIEW_SDC=constraints/func.sdc VIEW_DIR=$(VIEWS) \
			$(VIEW_RUN) scripts/write_views.tcl > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
		grep -h '^views:' $$log; \
	done
	for mode in $(LAYOUT_MODES); do \
		for corner in ss_100C_1v60 ff_n40C_1v95; do \
			log=$(VIEW_WORK)/$${mode}_$$corner.log; \
			$(VIEW_BLOCK_ENV) BLOCK_CORNER=$$corner BLOCK_MODE=$$mode BLOCK_SDC=constraints/$$mode.sdc \
				BLOCK_SPEF=$(VIEWS)/eolienne_ndc_$$corner.spef BLOCK_OUT=$(VIEW_WORK)/$${mode}_$$corner.sdc \
				$(VIEW_RUN) scripts/write_block_sdc.tcl > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
			grep -h '^block_sdc:' $$log; \
		done; \
		tclsh scripts/merge_block_sdc.tcl $$mode $(VIEW_WORK)/$${mode}_ss_100C_1v60.sdc \
			$(VIEW_WORK)/$${mode}_ff_n40C_1v95.sdc $(VIEWS)/eolienne_ndc_$$mode.sdc || exit 1; \
	done
	cp $(LAYOUT_RESULTS)/6_final.gds $(VIEWS)/eolienne_ndc.gds
	$(MAKE) --no-print-directory views-read
	ls $(VIEWS)

# the layout, the abstract and models through the wrapper, then the netlist
# at each corner in each mode
views-read:
	mkdir -p $(VIEW_WORK)
	status=0; \
	klayout -b -r scripts/read_gds.py -rd gds=$(VIEWS)/eolienne_ndc.gds -rd abstract=$(VIEWS)/eolienne_ndc.lef \
		-rd macros="$(MACROS)" || status=1; \
	log=$(VIEW_WORK)/read_abstract.log; \
	$(VIEW_READ_ENV) READ_KIND=abstract READ_CORNERS="$(LAYOUT_CORNERS)" \
		$(VIEW_RUN) scripts/read_views.tcl > $$log 2>&1 || status=1; \
	grep -h '^read_views:\|^Error' $$log; \
	for corner in $(LAYOUT_CORNERS); do \
		for mode in $(LAYOUT_MODES); do \
			log=$(VIEW_WORK)/read_$${corner}_$$mode.log; \
			$(VIEW_READ_ENV) READ_KIND=netlist READ_CORNER=$$corner READ_MODE=$$mode \
				$(VIEW_RUN) scripts/read_views.tcl > $$log 2>&1 || status=1; \
			grep -h '^read_views:\|^Error' $$log; \
		done; \
	done; \
	exit $$status

# the read-back must fail on constraints that name a port the block lacks,
# and on handed constraints whose budget differs from sign-off's
views-read-fault:
	mkdir -p $(VIEW_WORK)
	log=$(VIEW_WORK)/read_fault_port.log; \
	$(VIEW_READ_ENV) READ_KIND=netlist READ_CORNER=tt_025C_1v80 READ_MODE=func \
		READ_SDC=tests/cases/views_unknown_port.sdc $(VIEW_RUN) scripts/read_views.tcl > $$log 2>&1; status=$$?; \
	grep -h '^read_views:\|^Error' $$log; \
	if [ $$status -eq 0 ]; then echo "views-read-fault: the read-back passed a bad input"; exit 1; fi; \
	grep -q "^read_views: FAIL constraints func: .*px_valid_n" $$log \
		|| { echo "views-read-fault: the read-back failed, but not on the unknown port"; exit 1; }
	tclsh tests/cases/views_shifted_budget.tcl $(VIEWS)/eolienne_ndc_func.sdc $(VIEW_WORK)/shifted_budget.sdc
	log=$(VIEW_WORK)/read_fault_budget.log; \
	$(VIEW_READ_ENV) READ_KIND=netlist READ_CORNER=ss_100C_1v60 READ_MODE=func \
		READ_SDC=$(VIEW_WORK)/shifted_budget.sdc $(VIEW_RUN) scripts/read_views.tcl > $$log 2>&1; status=$$?; \
	grep -h '^read_views:\|^Error' $$log; \
	if [ $$status -eq 0 ]; then echo "views-read-fault: the read-back passed a bad input"; exit 1; fi; \
	grep -q "^read_views: FAIL func ss_100C_1v60 px_ready slack_max" $$log \
		|| { echo "views-read-fault: the read-back failed, but not on px_ready's slack"; exit 1; }
	@echo "views-read-fault: the read-back fails on both bad inputs, as it must"

# figures of the integration notes: pins, bus positions and straps from the
# abstract, the clocks' arrival that the port budgets count from, and the
# scan chains as the flow stitched them
views-report:
	REPORT_LEFS="$(firstword $(FLOW_LEFS)) $(VIEWS)/eolienne_ndc.lef" $(VIEW_RUN) scripts/view_report.tcl \
		> $(VIEW_WORK)/report.log 2>&1 || { tail -n 5 $(VIEW_WORK)/report.log; exit 1; }
	grep -h '^view_report:' $(VIEW_WORK)/report.log
	grep -h '^block_sdc: .* arrival' $(VIEW_WORK)/func_*.log
	cat $(SCAN_CHAINS)

# the committed abstract and models, which sign-off holds to the rebuilt ones
views-refresh:
	mkdir -p $(COMMITTED_VIEWS)
	cp $(VIEWS)/eolienne_ndc.lef $(foreach corner,$(LAYOUT_CORNERS),$(VIEWS)/eolienne_ndc_$(corner).lib) $(COMMITTED_VIEWS)/

# estimation table and stage margins
# These read the layout of the last run and never rebuild it, so that a new
# table or margin does not start the flow by itself. rc-fit refits the
# table's factors to the kit's extraction and regenerates the table, and
# rc-check holds a table to the specification's targets on that layout.
# margins derives each stage's setup margin from the run's stage and
# sign-off slack, and check-margins holds a run to the margins in force.
.PHONY: rc-fit rc-check rc-breakdown stage-slack margins check-margins check-repair-margins

RC_WORK := build/rcfit
RC_DEF ?= $(FLOW_RESULTS)/6_final.def
RC_TABLE ?= setup/layer_rc.tcl
RC_ENV = RC_DEF=$(RC_DEF) RC_LEFS="$(FLOW_LEFS)"
RC_RUN = openroad -exit -no_init -threads 8

$(RC_WORK):
	mkdir -p $@

rc-fit: setup/layer_rc.tcl | $(RC_WORK)
	$(RC_ENV) RC_RULES=kit RC_SPEF=$(RC_WORK)/extracted.spef $(RC_RUN) scripts/extract_rc.tcl \
		> $(RC_WORK)/extract.log 2>&1 || { tail -n 5 $(RC_WORK)/extract.log; exit 1; }
	$(RC_ENV) RC_TABLE=setup/layer_rc.tcl RC_SPEF=$(RC_WORK)/extracted.spef RC_FIT=setup/rc_fit.txt \
		$(RC_RUN) scripts/fit_layer_rc.tcl > $(RC_WORK)/fit.log 2>&1 || { tail -n 5 $(RC_WORK)/fit.log; exit 1; }
	grep '^fit_layer_rc' $(RC_WORK)/fit.log
	$(MAKE) --no-print-directory setup/layer_rc.tcl

rc-check: | $(RC_WORK)
	$(RC_ENV) RC_RULES=kit RC_SPEF=$(RC_WORK)/extracted.spef $(RC_RUN) scripts/extract_rc.tcl \
		> $(RC_WORK)/extract.log 2>&1 || { tail -n 5 $(RC_WORK)/extract.log; exit 1; }
	$(RC_ENV) RC_RULES=table RC_TABLE=$(RC_TABLE) RC_SPEF=$(RC_WORK)/estimated.spef $(RC_RUN) scripts/extract_rc.tcl \
		> $(RC_WORK)/estimate.log 2>&1 || { tail -n 5 $(RC_WORK)/estimate.log; exit 1; }
	$(RC_ENV) RC_TABLE=$(RC_TABLE) RC_EXTRACTED=$(RC_WORK)/extracted.spef RC_ESTIMATED=$(RC_WORK)/estimated.spef \
		RC_LIBS="$(PLACED_LIBERTY)" $(RC_RUN) scripts/check_rc.tcl > $(RC_WORK)/check.log 2>&1; status=$$?; \
		grep -h '^check_rc\|^Error' $(RC_WORK)/check.log; exit $$status

# misses of the last rc-check by class of net, position and layers
rc-breakdown: | $(RC_WORK)
	$(RC_ENV) RC_EXTRACTED=$(RC_WORK)/extracted.spef RC_ESTIMATED=$(RC_WORK)/estimated.spef \
		RC_LIBS="$(PLACED_LIBERTY)" RC_BREAKDOWN=$(RC_WORK)/breakdown.txt $(RC_RUN) scripts/rc_breakdown.tcl \
		> $(RC_WORK)/breakdown.log 2>&1 || { tail -n 5 $(RC_WORK)/breakdown.log; exit 1; }
	grep -h '^rc_breakdown' $(RC_WORK)/breakdown.log

# slack by endpoint at each stage, as the flow times its own database, and at
# sign-off, from the final layout's extraction at the slow corner
MARGIN_WORK := build/margins
MARGIN_STAGES := place:3_place:placement cts:4_cts:placement grt:5_1_grt:global_routing
MARGIN_SLACK := $(foreach stage,signoff place cts grt,$(MARGIN_WORK)/slack_$(stage).txt)

stage-slack:
	mkdir -p $(MARGIN_WORK)
	for entry in $(MARGIN_STAGES); do \
		stage=$${entry%%:*}; rest=$${entry#*:}; base=$${rest%%:*}; estimate=$${rest#*:}; \
		STAGE_LAYOUT=$(FLOW_RESULTS)/$$base.odb STAGE_SDC=$(FLOW_RESULTS)/$$base.sdc STAGE_LIBS="$(PLACED_LIBERTY)" \
			STAGE_TABLE=setup/layer_rc.tcl STAGE_PARASITICS=$$estimate STAGE_OUTPUT=$(MARGIN_WORK)/slack_$$stage.txt \
			$(FLOW_SCRIPT_RUN) scripts/stage_slack.tcl > $(MARGIN_WORK)/slack_$$stage.log 2>&1 \
			|| { tail -n 5 $(MARGIN_WORK)/slack_$$stage.log; exit 1; }; \
		tail -n 1 $(MARGIN_WORK)/slack_$$stage.log; \
	done
	RC_DEF=$(FLOW_RESULTS)/6_final.def RC_LEFS="$(FLOW_LEFS)" RC_RULES=kit RC_SPEF=$(MARGIN_WORK)/extracted.spef \
		$(RC_RUN) scripts/extract_rc.tcl > $(MARGIN_WORK)/extract.log 2>&1 || { tail -n 5 $(MARGIN_WORK)/extract.log; exit 1; }
	STAGE_LAYOUT=$(FLOW_RESULTS)/6_final.def STAGE_LEFS="$(FLOW_LEFS)" STAGE_SDC=constraints/func.sdc \
		STAGE_LIBS="$(PLACED_LIBERTY)" STAGE_PARASITICS=$(MARGIN_WORK)/extracted.spef \
		STAGE_OUTPUT=$(MARGIN_WORK)/slack_signoff.txt $(RC_RUN) scripts/stage_slack.tcl \
		> $(MARGIN_WORK)/slack_signoff.log 2>&1 || { tail -n 5 $(MARGIN_WORK)/slack_signoff.log; exit 1; }
	tail -n 1 $(MARGIN_WORK)/slack_signoff.log

MARGIN_SHEET ?= setup/margins.txt

margins: stage-slack
	tclsh scripts/derive_margins.tcl $(MARGIN_SHEET) $(MARGIN_SLACK)

# the flow's repair targets, the largest margin of the tables that its
# SETUP_MARGINS_FILE names, must be no lower than the variant's own margins
check-repair-margins:
	tables=$$($(FLOW_MAKE) print-SETUP_MARGINS_FILE | sed -n 's/^SETUP_MARGINS_FILE: //p'); \
		test -n "$$tables" || { echo "check_repair_margins: the flow names no margin table"; exit 1; }; \
		tclsh scripts/check_repair_margins.tcl $(MARGIN_SHEET) $$tables

check-margins: stage-slack
	status=0; \
		$(MAKE) --no-print-directory check-repair-margins || status=1; \
		tclsh scripts/check_margins.tcl $(MARGIN_SHEET) $(MARGIN_SLACK) || status=1; \
		exit $$status


# release 1.1
# rtl/, model/ and tb/ stay at release 1.0; the head mask is a set of patches
# applied to a copy, from which the ECO's synthesis and bench run
.PHONY: eco-sources
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)

eco-sources: $(ECO_SOURCES)/applied

$(eval $(call content_stamp,eco-sources,$(ECO_PATCHES) $(sort $(wildcard rtl/*.v model/*.sv tb/*.sv tb/models/*.v))))

$(ECO_SOURCES)/applied: $(STAMPS)/eco-sources
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl model tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	sha256sum $(ECO_PATCHES) > $@

# ECO stage on the released routed block
# The plan compares the released and the patched synthesis by simulation of
# every register's next state. The edit makes the change on the released
# database, the router works in a scratch session with every other net held,
# and a round is repeated with a diode wherever the router's antenna check
# asks for one. The flow's fill and final report then finish the layout.
.PHONY: eco eco-plan eco-edit eco-layout
ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_WORK)/results/sky130hd/eolienne_ndc/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/sky130hd/eolienne_ndc/$(ECO_VARIANT)
ECO_LIBERTY := $(KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(filter %.lib,$(MACRO_VIEWS))
ECO_ROUNDS := 4
ECO_EDIT_ENV = ECO_START=$(FLOW_RESULTS)/6_final.odb ECO_PLAN=$(ECO)/plan.tcl ECO_DIODES=$(ECO)/route/diodes.txt \
	ECO_REPORT=$(ECO)/edit/edit.rpt ECO_CELLS=$(ECO)/edit/cells.txt ECO_CHAINS=$(ECO)/edit/scan_chains.rpt ECO_NETS=$(ECO)/edit/nets.txt \
	ECO_OUT_DB=$(ECO)/edit/edit.odb ECO_OUT_DEF=$(ECO)/edit/edit.def DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	ECO_LIBS="$(PLACED_LIBERTY)" ECO_SDC=$(FLOW_RESULTS)/5_route.sdc ECO_LAYER_RC=setup/layer_rc.tcl
ECO_ROUTE_ENV = ECO_LEFS="$(FLOW_LEFS)" ECO_DEF=$(ECO)/edit/edit.def ECO_NETS=$(ECO)/edit/nets.txt \
	ECO_GUIDES=$(ECO)/route/route.guide ECO_CONGESTION=$(ECO)/route/congestion.rpt ECO_DRC=$(ECO)/route/drc.rpt \
	ECO_ANTENNAS=$(ECO)/route/antennas.rpt ECO_DIODES=$(ECO)/route/diodes.txt ECO_ROUTED=$(ECO)/route/routed.def
DONT_USE_CELLS = $(shell grep -v '^\#' setup/dont_use.txt)

eco: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds doc/eco_cells.png

eco-plan: $(ECO)/plan.tcl

eco-edit: $(ECO)/route/spliced.def

eco-layout: $(ECO_RESULTS)/6_final.def

$(eval $(call content_stamp,eco-plan,$(SYNTH_DIR)/eolienne_ndc.v $(ECO_SYNTH)/eolienne_ndc.v eco/cone_diff.py))

$(ECO)/plan.tcl: $(STAMPS)/eco-plan
	python3 eco/cone_diff.py $(SYNTH_DIR)/eolienne_ndc.v $(ECO_SYNTH)/eolienne_ndc.v $(ECO)/plan $(ECO_LIBERTY) \
		> $(ECO)/plan.log || { cat $(ECO)/plan.log; exit 1; }
	cat $(ECO)/plan.log

$(eval $(call content_stamp,eco-edit,$(ECO)/plan.tcl $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/5_route.sdc \
	eco/edit.tcl eco/route.tcl eco/splice_def.py setup/dont_use.txt setup/layer_rc.tcl $(MACRO_VIEWS)))

# each round starts again from the released database, with the diodes of
# the rounds before
$(ECO)/route/spliced.def: $(STAMPS)/eco-edit
	rm -rf $(ECO)/edit $(ECO)/route
	mkdir -p $(ECO)/edit $(ECO)/route
	: > $(ECO)/route/diodes.txt
	clean=0; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		$(ECO_EDIT_ENV) $(FLOW_SCRIPT_RUN) eco/edit.tcl > $(ECO)/edit/edit_$$round.log 2>&1 \
			|| { tail -n 5 $(ECO)/edit/edit_$$round.log; exit 1; }; \
		grep -h '^eco:' $(ECO)/edit/edit_$$round.log; \
		$(ECO_ROUTE_ENV) ECO_ROUND=$$round $(FLOW_SCRIPT_RUN) eco/route.tcl > $(ECO)/route/route_$$round.log 2>&1 \
			|| { tail -n 5 $(ECO)/route/route_$$round.log; exit 1; }; \
		grep -h '^eco_route:' $(ECO)/route/route_$$round.log; \
		if grep -q '^eco_route: clean' $(ECO)/route/route_$$round.log; then clean=1; break; fi; \
	done; \
	test $$clean -eq 1 || { echo "eco: antenna or routing faults left after $(ECO_ROUNDS) rounds"; exit 1; }
	python3 eco/splice_def.py $(ECO)/edit/edit.def $(ECO)/route/routed.def $(ECO)/edit/nets.txt $@.part
	mv $@.part $@

$(ECO_RESULTS)/6_final.def: $(ECO)/route/spliced.def eco/write_layout.tcl
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	ECO_LEFS="$(FLOW_LEFS)" ECO_DEF=$< ECO_OUT=$(ECO_RESULTS)/5_route.odb $(FLOW_SCRIPT_RUN) eco/write_layout.tcl \
		> $(ECO)/write_layout.log 2>&1 || { tail -n 5 $(ECO)/write_layout.log; exit 1; }
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(ECO)/finish.log 2>&1 \
		|| { tail -n 20 $(ECO)/finish.log; exit 1; }

$(ECO_RESULTS)/6_1_merged.gds: $(ECO_RESULTS)/6_final.def $(FLOW_LAYERS)
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) KLAYOUT_TECH_FILE=$(FLOW_LAYERS) do-klayout_tech do-klayout do-gds-merged

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_merged.gds flow/pin_shapes.py
	klayout -b -r flow/pin_shapes.py -rd input=$< -rd output=$(@:.gds=.part.gds)
	mv $(@:.gds=.part.gds) $@

# own checks and hand-off views of release 1.1
# The released block's checks run on the ECO's layout through the same
# scripts. The stage margins do not apply: the ECO has no placement, clock
# tree or global routing stage whose estimate they would hold to sign-off.
.PHONY: eco-clock-slew eco-layout-report eco-clock-breakdown eco-rc-check eco-scan eco-four-state eco-latency eco-views \
	eco-views-report eco-views-refresh
ECO_SUB = $(MAKE) --no-print-directory LAYOUT_RESULTS=$(ECO_RESULTS) LAYOUT_CHECKS=$(ECO)/checks
ECO_VIEWS := views/1.1

eco-clock-slew:
	$(ECO_SUB) clock-slew

eco-layout-report:
	$(ECO_SUB) layout-report

eco-clock-breakdown:
	$(ECO_SUB) BREAKDOWN_POWER=build/signoff/eolienne_ndc_eco/power/instances.tsv clock-breakdown

eco-rc-check: $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory rc-check RC_DEF=$< RC_WORK=$(ECO)/rcfit

eco-scan: $(ECO_RESULTS)/6_final.def
	tests/scan/run.sh --def $< --report $(ECO)/edit/scan_chains.rpt --build $(ECO)/scan

eco-four-state: eco-sources $(ECO_SYNTH)/eolienne_ndc.v
	DESIGN_JSON=design_eco.json FOUR_STATE_NETLIST=$(ECO_SYNTH)/eolienne_ndc.v FOUR_STATE_BUILD=$(ECO)/four_state \
		tools/four_state.sh rtl synth

eco-latency: eco-sources
	DESIGN_JSON=design_eco.json LATENCY_BUILD=$(ECO)/latency tests/latency/run.sh

eco-views:
	$(ECO_SUB) VIEWS=$(ECO)/views SCAN_CHAINS=$(ECO)/edit/scan_chains.rpt views

eco-views-report:
	$(ECO_SUB) VIEWS=$(ECO)/views SCAN_CHAINS=$(ECO)/edit/scan_chains.rpt views-report

eco-views-refresh:
	$(MAKE) --no-print-directory VIEWS=$(ECO)/views COMMITTED_VIEWS=$(ECO_VIEWS) views-refresh

# the ECO's cells, highlighted with the nets it routed, before metal fill
doc/eco_cells.png: $(ECO)/route/spliced.def eco/picture.tcl
	ECO_LEFS="$(FLOW_LEFS)" ECO_DEF=$< ECO_CELLS=$(ECO)/edit/cells.txt ECO_NETS=$(ECO)/edit/nets.txt ECO_PICTURE=$@ \
		QT_QPA_PLATFORM=offscreen openroad -threads 4 -gui -exit -no_init eco/picture.tcl > $(ECO)/picture.log 2>&1 \
		|| { tail -n 5 $(ECO)/picture.log; exit 1; }
	test `stat -c %s $@` -lt 300000

# release 1.2
# A new layout of release 1.1's function under the flow variant rel12, on
# release 1.0's settings with a clock tree and margins of its own.
.PHONY: rel12-place rel12-cts rel12-grt rel12-route rel12-final
REL12 := build/rel12
REL12_VARIANT := rel12
REL12_RESULTS := $(FLOW_WORK)/results/sky130hd/eolienne_ndc/$(REL12_VARIANT)
REL12_REPORTS := $(FLOW_WORK)/reports/sky130hd/eolienne_ndc/$(REL12_VARIANT)
REL12_INPUTS := flow/rel12/config.mk $(filter-out flow/rel12/clock_picture.tcl,$(wildcard flow/rel12/*.tcl)) \
	setup/margins_rel12.txt views/1.1/eolienne_ndc.lef
REL12_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=$(REL12_VARIANT) FLOW_CONFIG=flow/rel12/config.mk \
	FLOW_NETLIST=$(ECO_SYNTH)/eolienne_ndc.v FLOW_STAMP=flow-$(REL12_VARIANT) FLOW_VARIANT_INPUTS="$(REL12_INPUTS)" \
	LAYOUT_PICTURE=doc/rel12_layout.png

rel12-place: eco-sources
	$(REL12_MAKE) place

rel12-cts: eco-sources
	$(REL12_MAKE) cts

rel12-grt: eco-sources
	$(REL12_MAKE) grt

rel12-route: eco-sources
	$(REL12_MAKE) route

rel12-final: eco-sources
	$(REL12_MAKE) final

# placement checks, proof and early sign-off of release 1.2; the floorplan
# check also holds each macro's place and orientation to release 1.0's
.PHONY: rel12-ci-flow rel12-check-floorplan rel12-check-placed rel12-equivalence-placed rel12-signoff-early

$(REL12_PLACED)/eolienne_ndc.v $(REL12_PLACED)/functional.v &: $(REL12_RESULTS)/3_place.odb flow/write_netlist.tcl
	mkdir -p $(REL12_PLACED)
	FLOW_ODB=$< FLOW_NETLIST=$(REL12_PLACED)/eolienne_ndc.v FLOW_FUNCTIONAL_NETLIST=$(REL12_PLACED)/functional.v \
		$(FLOW_SCRIPT_RUN) flow/write_netlist.tcl

rel12-check-floorplan: $(FLOW_RESULTS)/3_place.def
	$(REL12_MAKE) check-floorplan CHECK_MACROS_FROM=$(abspath $(FLOW_RESULTS)/3_place.def)

rel12-check-placed:
	$(REL12_MAKE) check-placed PLACED_DIR=$(REL12_PLACED)

rel12-equivalence-placed: $(REL12_PLACED)/equivalence.json

rel12-signoff-early:
	signoff run signoff/eolienne_ndc_rel12.toml --early $(REL12_RESULTS)/3_place.def --out build/signoff/rel12_early -j 4

rel12-ci-flow: eco-sources
	$(MAKE) --no-print-directory place rel12-place
	status=0; \
	for target in rel12-check-floorplan rel12-check-placed rel12-equivalence-placed rel12-signoff-early; do \
		$(MAKE) --no-print-directory $$target || { echo "rel12-ci-flow: $$target failed"; status=1; }; \
	done; \
	exit $$status

# own checks, margins and hand-off views of release 1.2, through the same
# scripts as release 1.0's on release 1.2's layout
.PHONY: rel12-clock-slew rel12-layout-report rel12-clock-breakdown rel12-rc-check rel12-scan rel12-four-state \
	rel12-latency rel12-stage-slack rel12-margins rel12-check-margins rel12-views rel12-views-report rel12-views-refresh \
	rel12-pictures
REL12_SUB = $(REL12_MAKE) LAYOUT_CHECKS=$(abspath $(REL12))/checks
REL12_VIEWS := views/1.2

rel12-clock-slew:
	$(REL12_SUB) clock-slew

rel12-layout-report:
	$(REL12_SUB) layout-report

REL12_POWER ?= build/signoff/eolienne_ndc_rel12/power/instances.tsv

rel12-clock-breakdown:
	$(REL12_SUB) BREAKDOWN_POWER=$(abspath $(REL12_POWER)) clock-breakdown

rel12-rc-check: $(REL12_RESULTS)/6_final.def
	$(MAKE) --no-print-directory rc-check RC_DEF=$< RC_WORK=$(REL12)/rcfit

rel12-scan: $(REL12_RESULTS)/6_final.def
	tests/scan/run.sh --def $< --report $(REL12_REPORTS)/scan_chains.rpt --build $(REL12)/scan

rel12-four-state: eco-sources $(ECO_SYNTH)/eolienne_ndc.v
	DESIGN_JSON=design_eco.json FOUR_STATE_NETLIST=$(ECO_SYNTH)/eolienne_ndc.v FOUR_STATE_BUILD=$(REL12)/four_state \
		tools/four_state.sh rtl synth

rel12-latency: eco-sources
	DESIGN_JSON=design_eco.json LATENCY_BUILD=$(REL12)/latency tests/latency/run.sh

rel12-stage-slack:
	$(REL12_MAKE) MARGIN_WORK=$(abspath $(REL12))/margins stage-slack

rel12-margins:
	$(REL12_MAKE) MARGIN_WORK=$(abspath $(REL12))/margins MARGIN_SHEET=setup/margins_rel12.txt margins

rel12-check-margins:
	$(REL12_MAKE) MARGIN_WORK=$(abspath $(REL12))/margins MARGIN_SHEET=setup/margins_rel12.txt check-margins

rel12-views:
	$(REL12_SUB) VIEWS=$(abspath $(REL12))/views SCAN_CHAINS=$(REL12_REPORTS)/scan_chains.rpt views

rel12-views-report:
	$(REL12_SUB) VIEWS=$(abspath $(REL12))/views SCAN_CHAINS=$(REL12_REPORTS)/scan_chains.rpt views-report

rel12-views-refresh:
	mkdir -p $(REL12_VIEWS)
	cp $(foreach corner,$(LAYOUT_CORNERS),$(REL12)/views/eolienne_ndc_$(corner).lib) $(REL12_VIEWS)/

# the clk tree by role over the routed block, before metal fill
rel12-pictures: doc/rel12_clock_tree.png

doc/rel12_clock_tree.png: $(REL12_RESULTS)/5_route.def flow/rel12/clock_picture.tcl flow/rel12/clock_query.tcl
	mkdir -p $(REL12)
	CLOCK_LEFS="$(FLOW_LEFS)" CLOCK_DEF=$< CLOCK_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -threads 4 -gui -exit -no_init flow/rel12/clock_picture.tcl > $(REL12)/clock_picture.log 2>&1 \
		|| { tail -n 5 $(REL12)/clock_picture.log; exit 1; }
	grep '^clock_picture:' $(REL12)/clock_picture.log
	test `stat -c %s $@` -lt 300000

# release 1.3.1 sources
# The status hold is a second set of patches, applied over release 1.1's to
# a copy of its own, from which release 1.3.1's synthesis and bench run.
.PHONY: hold-sources
HOLD_PATCHES := $(ECO_PATCHES) $(wildcard eco/hold_rtl.patch eco/hold_model.patch eco/hold_tb.patch)

hold-sources: $(HOLD_SOURCES)/applied

$(eval $(call content_stamp,hold-sources,$(HOLD_PATCHES) $(sort $(wildcard rtl/*.v model/*.sv tb/*.sv tb/models/*.v))))

$(HOLD_SOURCES)/applied: $(STAMPS)/hold-sources
	rm -rf $(HOLD_SOURCES)
	mkdir -p $(HOLD_SOURCES)
	cp -r rtl model tb $(HOLD_SOURCES)/
	for patch in $(HOLD_PATCHES); do patch -d $(HOLD_SOURCES) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	sha256sum $(HOLD_PATCHES) > $@

# release 1.3
# A new layout of release 1.1's function under the flow variant rel13:
# release 1.2's flow with groups of spare cells.
.PHONY: rel13-place rel13-cts rel13-grt rel13-route rel13-final
REL13 := build/rel13
REL13_VARIANT := rel13
REL13_RESULTS := $(FLOW_WORK)/results/sky130hd/eolienne_ndc/$(REL13_VARIANT)
REL13_REPORTS := $(FLOW_WORK)/reports/sky130hd/eolienne_ndc/$(REL13_VARIANT)
REL13_INPUTS := $(REL12_INPUTS) flow/rel13/config.mk $(filter-out flow/rel13/spare_picture.tcl,$(wildcard flow/rel13/*.tcl))
REL13_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=$(REL13_VARIANT) FLOW_CONFIG=flow/rel13/config.mk \
	FLOW_NETLIST=$(ECO_SYNTH)/eolienne_ndc.v FLOW_STAMP=flow-$(REL13_VARIANT) FLOW_VARIANT_INPUTS="$(REL13_INPUTS)" \
	LAYOUT_PICTURE=doc/rel13_layout.png

rel13-place: eco-sources
	$(REL13_MAKE) place

rel13-cts: eco-sources
	$(REL13_MAKE) cts

rel13-grt: eco-sources
	$(REL13_MAKE) grt

rel13-route: eco-sources
	$(REL13_MAKE) route

rel13-final: eco-sources
	$(REL13_MAKE) final

# release 1.3.1: the status hold as a metal-only ECO on release 1.3
# The changed registers' cones are found as for release 1.1 and mapped onto
# the spare kinds alone. The edit takes free spares for every gate and new
# register and changes only connections; each pin that leaves a net loses
# its branch, the new wiring is routed on met1 to met3 with every other net
# held, and the routed nets are spliced back into the released layout.
.PHONY: hold hold-plan hold-edit hold-layout hold-masks
HOLD_VARIANT := hold
HOLD_RESULTS := $(FLOW_WORK)/results/sky130hd/eolienne_ndc/$(HOLD_VARIANT)
HOLD_REPORTS := $(FLOW_WORK)/reports/sky130hd/eolienne_ndc/$(HOLD_VARIANT)
HOLD_KINDS := inv_2 nand2_2 nor2_2 a21oi_2 o21ai_2 mux2_2 buf_4
# the hold registers' clock: mask, the mask registers' gated leaf, or leaf,
# the nearest ungated clk leaf on met1 to met3 with a spare mux2_2 as load
# enable. On the mask registers' leaf they take its typical slew to 233 ps,
# over the aim (run h03). The leaves are routed first, alone and up to met3,
# since the router moved a released wire of a leaf that climbs to met4.
HOLD_CLOCK ?= leaf
HOLD_CLOCK_TOP ?= met3
HOLD_EDIT_ENV = HOLD_CLOCK=$(HOLD_CLOCK) HOLD_START=$(REL13_RESULTS)/6_final.odb HOLD_MAP=$(HOLD_MAP) HOLD_OUT_DEF=$(HOLD)/edit/edit.def \
	HOLD_CUTS=$(HOLD)/edit/cuts.txt HOLD_NETS=$(HOLD)/edit/nets.txt HOLD_GAINS=$(HOLD)/edit/gains.txt HOLD_REPORT=$(HOLD)/edit/edit.rpt \
	HOLD_CHAINS=$(HOLD)/edit/scan_chains.rpt HOLD_CELLS=$(HOLD)/edit/cells.txt
HOLD_ROUTE_ENV = HOLD_LEFS="$(FLOW_LEFS)" HOLD_DEF=$(HOLD)/edit/cut.def HOLD_NETS=$(HOLD)/edit/route.txt HOLD_GAINS=$(HOLD)/edit/gains.txt \
	HOLD_GUIDES=$(HOLD)/route/route.guide HOLD_CONGESTION=$(HOLD)/route/congestion.rpt HOLD_DRC=$(HOLD)/route/drc.rpt \
	HOLD_ANTENNAS=$(HOLD)/route/antennas.rpt HOLD_ROUTED=$(HOLD)/route/routed.def

hold: $(HOLD_RESULTS)/6_final.def $(HOLD_RESULTS)/6_final.gds

hold-plan: $(HOLD_MAP)/gates.json

hold-edit: $(HOLD)/route/spliced.def

hold-layout: $(HOLD_RESULTS)/6_final.def

$(eval $(call content_stamp,hold-plan,$(ECO_SYNTH)/eolienne_ndc.v $(HOLD_SYNTH)/eolienne_ndc.v eco/cone_diff.py \
	eco/hold/spare_map.py))

$(HOLD)/plan/plan.json: $(STAMPS)/hold-plan
	mkdir -p $(@D)
	python3 eco/cone_diff.py $(ECO_SYNTH)/eolienne_ndc.v $(HOLD_SYNTH)/eolienne_ndc.v $(HOLD)/plan/plan $(ECO_LIBERTY) \
		> $(HOLD)/plan/plan.log || { cat $(HOLD)/plan/plan.log; exit 1; }
	cat $(HOLD)/plan/plan.log

$(HOLD_MAP)/cone.json $(HOLD_MAP)/cone.tcl $(HOLD_MAP)/cone.v &: $(HOLD)/plan/plan.json
	python3 eco/hold/spare_map.py cone $< $(HOLD_SYNTH)/eolienne_ndc.v $(HOLD_MAP) $(ECO_LIBERTY)

$(HOLD_MAP)/spare_kinds.lib: eco/hold/spare_map.py
	mkdir -p $(@D)
	python3 eco/hold/spare_map.py library $(SLOW_LIBERTY) $@ $(HOLD_KINDS)

$(HOLD_MAP)/gates.json $(HOLD_MAP)/gates.tcl &: $(HOLD_MAP)/mapped.v
	python3 eco/hold/spare_map.py gates $(HOLD_MAP) $< $(HOLD_MAP)/spare_kinds.lib

$(HOLD)/clock: FORCE
	mkdir -p $(@D)
	echo $(HOLD_CLOCK) | cmp -s - $@ || echo $(HOLD_CLOCK) > $@

$(eval $(call content_stamp,hold-edit,$(HOLD)/clock $(HOLD_MAP)/gates.tcl $(HOLD_MAP)/cone.tcl $(REL13_RESULTS)/6_final.def \
	eco/hold/edit.tcl eco/hold/route.tcl eco/hold/def_wires.py eco/hold/kept_wires.py $(MACRO_VIEWS)))

# Each round edits, cuts and routes anew; a spare under a routing violation
# that the router could not clear is set aside for the next round.
HOLD_ROUNDS := 3

$(HOLD)/route/spliced.def: $(STAMPS)/hold-edit
	rm -rf $(HOLD)/edit $(HOLD)/route $(HOLD)/rounds
	mkdir -p $(HOLD)/rounds
	: > $(HOLD)/rounds/avoid.txt
	for round in $$(seq 1 $(HOLD_ROUNDS)); do \
		rm -rf $(HOLD)/edit $(HOLD)/route; mkdir -p $(HOLD)/edit $(HOLD)/route; \
		: > $(HOLD)/rounds/shut.txt; \
		if $(MAKE) --no-print-directory hold-round HOLD_AVOID=$(abspath $(HOLD)/rounds/avoid.txt) \
				HOLD_SHUT=$(abspath $(HOLD)/rounds/shut.txt) > $(HOLD)/rounds/round_$$round.log 2>&1; then \
			grep -h '^hold_edit:\|^hold_route:\|^def_wires: net\|^kept_wires' $(HOLD)/rounds/round_$$round.log \
				| sed "s/^/round $$round: /"; \
			mv $(HOLD)/route/spliced.def.part $@; exit 0; \
		fi; \
		tail -n 3 $(HOLD)/rounds/round_$$round.log | sed "s/^/round $$round: /"; \
		test -s $(HOLD)/rounds/shut.txt || exit 1; \
		cat $(HOLD)/rounds/shut.txt >> $(HOLD)/rounds/avoid.txt; \
	done; \
	echo "hold: routing faults left after $(HOLD_ROUNDS) rounds"; exit 1

.PHONY: hold-round
hold-round:
	$(HOLD_EDIT_ENV) $(FLOW_SCRIPT_RUN) eco/hold/edit.tcl > $(HOLD)/edit/edit.log 2>&1 \
		|| { tail -n 5 $(HOLD)/edit/edit.log; exit 1; }
	grep -h '^hold_edit:' $(HOLD)/edit/edit.log
	python3 eco/hold/def_wires.py cut $(HOLD)/edit/edit.def $(HOLD)/edit/cuts.txt $(HOLD)/edit/cut.def \
		$(HOLD)/edit/cut.rpt $(HOLD)/edit/join.txt
	cat $(HOLD)/edit/join.txt $(HOLD)/edit/nets.txt | awk 'NF && !seen[$$2]++' > $(HOLD)/edit/route.txt
	grep '^gain clock_\|^gain clknet_' $(HOLD)/edit/route.txt > $(HOLD)/route/clock.txt || true
	grep -v '^rewire \|^gain clock_\|^gain clknet_' $(HOLD)/edit/route.txt > $(HOLD)/route/first.txt
	grep '^rewire ' $(HOLD)/edit/route.txt > $(HOLD)/route/second.txt || true
	cp $(HOLD)/edit/cut.def $(HOLD)/route/clock.def
	if [ -s $(HOLD)/route/clock.txt ]; then \
		$(HOLD_ROUTE_ENV) HOLD_NETS=$(HOLD)/route/clock.txt HOLD_LATER=$(HOLD)/route/second.txt \
			HOLD_TOP=$(HOLD_CLOCK_TOP) HOLD_ROUTED=$(HOLD)/route/routed_clock.def \
			HOLD_DRC=$(HOLD)/route/drc_clock.rpt HOLD_GUIDES=$(HOLD)/route/clock.guide \
			$(FLOW_SCRIPT_RUN) eco/hold/route.tcl > $(HOLD)/route/route_clock.log 2>&1 \
			|| { tail -n 5 $(HOLD)/route/route_clock.log; exit 1; }; \
		grep -h '^hold_route:' $(HOLD)/route/route_clock.log; \
		python3 eco/hold/def_wires.py splice $(HOLD)/edit/cut.def $(HOLD)/route/routed_clock.def \
			$(HOLD)/route/clock.txt $(HOLD)/route/clock.def || exit 1; \
	fi
	$(HOLD_ROUTE_ENV) HOLD_DEF=$(HOLD)/route/clock.def HOLD_NETS=$(HOLD)/route/first.txt \
		HOLD_LATER=$(HOLD)/route/second.txt $(FLOW_SCRIPT_RUN) eco/hold/route.tcl \
		> $(HOLD)/route/route.log 2>&1 || { tail -n 5 $(HOLD)/route/route.log; exit 1; }
	grep -h '^hold_route:' $(HOLD)/route/route.log
	python3 eco/hold/def_wires.py splice $(HOLD)/route/clock.def $(HOLD)/route/routed.def $(HOLD)/route/first.txt \
		$(HOLD)/route/first.def
	if [ -s $(HOLD)/route/second.txt ]; then \
		$(HOLD_ROUTE_ENV) HOLD_DEF=$(HOLD)/route/first.def HOLD_NETS=$(HOLD)/route/second.txt \
			HOLD_ROUTED=$(HOLD)/route/routed_second.def HOLD_DRC=$(HOLD)/route/drc_second.rpt \
			HOLD_GUIDES=$(HOLD)/route/second.guide $(FLOW_SCRIPT_RUN) eco/hold/route.tcl \
			> $(HOLD)/route/route_second.log 2>&1 || { tail -n 5 $(HOLD)/route/route_second.log; exit 1; }; \
		grep -h '^hold_route:' $(HOLD)/route/route_second.log; \
		python3 eco/hold/def_wires.py splice $(HOLD)/route/first.def $(HOLD)/route/routed_second.def \
			$(HOLD)/route/second.txt $(HOLD)/route/spliced.def.part || exit 1; \
	else \
		cp $(HOLD)/route/first.def $(HOLD)/route/spliced.def.part; \
	fi
	python3 eco/hold/kept_wires.py $(REL13_RESULTS)/6_final.def $(HOLD)/edit/cut.def $(HOLD)/route/spliced.def.part \
		$(HOLD)/edit/route.txt $(HOLD)/route/kept_wires.rpt

$(HOLD_RESULTS)/6_final.def: $(HOLD)/route/spliced.def eco/write_layout.tcl
	rm -rf $(HOLD_RESULTS)
	mkdir -p $(HOLD_RESULTS) $(FLOW_WORK)/logs/sky130hd/eolienne_ndc/$(HOLD_VARIANT)
	cp $< $@
	ECO_LEFS="$(FLOW_LEFS)" ECO_DEF=$@ ECO_OUT=$(HOLD_RESULTS)/6_final.odb $(FLOW_SCRIPT_RUN) eco/write_layout.tcl \
		> $(HOLD)/write_layout.log 2>&1 || { tail -n 5 $(HOLD)/write_layout.log; exit 1; }
	cp $(REL13_RESULTS)/6_final.sdc $(HOLD_RESULTS)/6_final.sdc

$(HOLD_RESULTS)/6_1_merged.gds: $(HOLD_RESULTS)/6_final.def $(FLOW_LAYERS)
	$(FLOW_MAKE) FLOW_VARIANT=$(HOLD_VARIANT) KLAYOUT_TECH_FILE=$(FLOW_LAYERS) do-klayout_tech do-klayout do-gds-merged

$(HOLD_RESULTS)/6_final.gds: $(HOLD_RESULTS)/6_1_merged.gds flow/pin_shapes.py
	klayout -b -r flow/pin_shapes.py -rd input=$< -rd output=$(@:.gds=.part.gds)
	mv $(@:.gds=.part.gds) $@

# placement checks, proof and early sign-off of release 1.3, with the spare
# inventory on the placed design
.PHONY: rel13-ci-flow rel13-check-floorplan rel13-check-placed rel13-equivalence-placed rel13-signoff-early \
	rel13-spares rel13-spares-placed

$(REL13_PLACED)/eolienne_ndc.v $(REL13_PLACED)/functional.v &: $(REL13_RESULTS)/3_place.odb flow/write_netlist.tcl
	mkdir -p $(REL13_PLACED)
	FLOW_ODB=$< FLOW_NETLIST=$(REL13_PLACED)/eolienne_ndc.v FLOW_FUNCTIONAL_NETLIST=$(REL13_PLACED)/functional.v \
		$(FLOW_SCRIPT_RUN) flow/write_netlist.tcl

rel13-check-floorplan: $(FLOW_RESULTS)/3_place.def
	$(REL13_MAKE) check-floorplan CHECK_MACROS_FROM=$(abspath $(FLOW_RESULTS)/3_place.def)

rel13-check-placed:
	$(REL13_MAKE) check-placed PLACED_DIR=$(REL13_PLACED)

rel13-equivalence-placed: $(REL13_PLACED)/equivalence.json

rel13-signoff-early:
	signoff run signoff/eolienne_ndc_rel13.toml --early $(REL13_RESULTS)/3_place.def --out build/signoff/rel13_early -j 4

# the spare inventory, on the placed and on the routed design
SPARE_RUN = openroad -exit -no_init -threads 4 scripts/spare_inventory.tcl

rel13-spares-placed: rel13-place
	mkdir -p $(REL13)
	SPARE_DEF=$(REL13_RESULTS)/3_place.def SPARE_LEFS="$(FLOW_LEFS)" SPARE_REPORT=$(REL13)/spares_placed.txt \
		$(SPARE_RUN) > $(REL13)/spares_placed.log 2>&1; status=$$?; \
		grep -h '^spare_inventory:\|^PASS\|^FAIL\|^Error' $(REL13)/spares_placed.log; exit $$status

rel13-spares: $(REL13_RESULTS)/6_final.def
	mkdir -p $(REL13)
	SPARE_DEF=$< SPARE_LEFS="$(FLOW_LEFS)" SPARE_REPORT=$(REL13)/spares.txt \
		$(SPARE_RUN) > $(REL13)/spares.log 2>&1; status=$$?; \
		grep -h '^spare_inventory:\|^PASS\|^FAIL\|^Error' $(REL13)/spares.log; exit $$status

rel13-ci-flow: eco-sources
	$(MAKE) --no-print-directory place rel13-place
	status=0; \
	for target in rel13-check-floorplan rel13-check-placed rel13-check-placed-fault rel13-spares-placed rel13-equivalence-placed \
			rel13-signoff-early; do \
		$(MAKE) --no-print-directory $$target || { echo "rel13-ci-flow: $$target failed"; status=1; }; \
	done; \
	exit $$status

# own checks, margins, hand-off views and pictures of release 1.3
.PHONY: rel13-clock-slew rel13-layout-report rel13-clock-breakdown rel13-rc-check rel13-scan rel13-stage-slack \
	rel13-check-margins rel13-views rel13-views-report rel13-views-refresh rel13-pictures
REL13_SUB = $(REL13_MAKE) LAYOUT_CHECKS=$(abspath $(REL13))/checks
REL13_VIEWS := views/1.3
REL13_POWER ?= build/signoff/eolienne_ndc_rel13/power/instances.tsv

rel13-clock-slew:
	$(REL13_SUB) clock-slew

rel13-layout-report:
	$(REL13_SUB) layout-report

rel13-clock-breakdown:
	$(REL13_SUB) BREAKDOWN_POWER=$(abspath $(REL13_POWER)) clock-breakdown

rel13-rc-check: $(REL13_RESULTS)/6_final.def
	$(MAKE) --no-print-directory rc-check RC_DEF=$< RC_WORK=$(REL13)/rcfit

rel13-scan: $(REL13_RESULTS)/6_final.def
	tests/scan/run.sh --def $< --report $(REL13_REPORTS)/scan_chains.rpt --build $(REL13)/scan

rel13-stage-slack:
	$(REL13_MAKE) MARGIN_WORK=$(abspath $(REL13))/margins stage-slack

rel13-check-margins:
	$(REL13_MAKE) MARGIN_WORK=$(abspath $(REL13))/margins MARGIN_SHEET=setup/margins_rel12.txt check-margins

rel13-views:
	$(REL13_SUB) VIEWS=$(abspath $(REL13))/views SCAN_CHAINS=$(REL13_REPORTS)/scan_chains.rpt views

rel13-views-report:
	$(REL13_SUB) VIEWS=$(abspath $(REL13))/views SCAN_CHAINS=$(REL13_REPORTS)/scan_chains.rpt views-report

rel13-views-refresh:
	mkdir -p $(REL13_VIEWS)
	cp $(foreach corner,$(LAYOUT_CORNERS),$(REL13)/views/eolienne_ndc_$(corner).lib) $(REL13_VIEWS)/

# the spare groups, free and used, over the routed block
rel13-pictures: doc/rel13_spares.png

doc/rel13_spares.png: $(REL13_RESULTS)/5_route.def flow/rel13/spare_picture.tcl
	mkdir -p $(REL13)
	SPARE_LEFS="$(FLOW_LEFS)" SPARE_DEF=$< SPARE_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -threads 4 -gui -exit -no_init flow/rel13/spare_picture.tcl > $(REL13)/spare_picture.log 2>&1 \
		|| { tail -n 5 $(REL13)/spare_picture.log; exit 1; }
	test `stat -c %s $@` -lt 300000

# own checks and hand-off views of release 1.3.1
# The clock checks run again, since the ECO adds two clock sinks; the stage
# margins do not apply to an ECO.
.PHONY: hold-clock-slew hold-layout-report hold-clock-breakdown hold-rc-check hold-scan hold-four-state hold-latency \
	hold-spares hold-views hold-views-report hold-views-refresh hold-pictures
HOLD_SUB = $(MAKE) --no-print-directory LAYOUT_RESULTS=$(HOLD_RESULTS) LAYOUT_CHECKS=$(HOLD)/checks
HOLD_VIEWS := views/1.3.1

hold-clock-slew:
	$(HOLD_SUB) clock-slew

hold-layout-report:
	$(HOLD_SUB) layout-report

hold-clock-breakdown:
	$(HOLD_SUB) BREAKDOWN_POWER=build/signoff/eolienne_ndc_rel13_eco/power/instances.tsv clock-breakdown

hold-rc-check: $(HOLD_RESULTS)/6_final.def
	$(MAKE) --no-print-directory rc-check RC_DEF=$< RC_WORK=$(HOLD)/rcfit

hold-scan: $(HOLD_RESULTS)/6_final.def
	tests/scan/run.sh --def $< --report $(HOLD)/edit/scan_chains.rpt --build $(HOLD)/scan

hold-four-state: hold-sources $(HOLD_SYNTH)/eolienne_ndc.v
	DESIGN_JSON=design_hold.json FOUR_STATE_NETLIST=$(HOLD_SYNTH)/eolienne_ndc.v FOUR_STATE_BUILD=$(HOLD)/four_state \
		tools/four_state.sh rtl synth

hold-latency: hold-sources
	DESIGN_JSON=design_hold.json LATENCY_BUILD=$(HOLD)/latency tests/latency/run.sh

hold-spares: $(HOLD_RESULTS)/6_final.def
	SPARE_DEF=$< SPARE_LEFS="$(FLOW_LEFS)" SPARE_REPORT=$(HOLD)/spares.txt \
		$(SPARE_RUN) > $(HOLD)/spares.log 2>&1; status=$$?; \
		grep -h '^spare_inventory:\|^PASS\|^FAIL\|^Error' $(HOLD)/spares.log; exit $$status

hold-views:
	$(HOLD_SUB) VIEWS=$(abspath $(HOLD))/views SCAN_CHAINS=$(HOLD)/edit/scan_chains.rpt views

hold-views-report:
	$(HOLD_SUB) VIEWS=$(abspath $(HOLD))/views SCAN_CHAINS=$(HOLD)/edit/scan_chains.rpt views-report

hold-views-refresh:
	mkdir -p $(HOLD_VIEWS)
	cp $(foreach corner,$(LAYOUT_CORNERS),$(HOLD)/views/eolienne_ndc_$(corner).lib) $(HOLD_VIEWS)/

# the used spares with the new nets, before any later change
hold-pictures: doc/hold_eco.png doc/hold_spares.png

# the spare groups over the ECO's layout, free and used
doc/hold_spares.png: $(HOLD)/route/spliced.def flow/rel13/spare_picture.tcl
	SPARE_LEFS="$(FLOW_LEFS)" SPARE_DEF=$< SPARE_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -threads 4 -gui -exit -no_init flow/rel13/spare_picture.tcl > $(HOLD)/spare_picture.log 2>&1 \
		|| { tail -n 5 $(HOLD)/spare_picture.log; exit 1; }
	test `stat -c %s $@` -lt 300000

doc/hold_eco.png: $(HOLD)/route/spliced.def eco/hold/picture.tcl
	HOLD_LEFS="$(FLOW_LEFS)" HOLD_DEF=$< HOLD_CUT_DEF=$(HOLD)/edit/cut.def HOLD_CELLS=$(HOLD)/edit/cells.txt \
		HOLD_NETS=$(HOLD)/edit/nets.txt HOLD_CUTS=$(HOLD)/edit/cuts.txt HOLD_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -threads 4 -gui -exit -no_init eco/hold/picture.tcl > $(HOLD)/picture.log 2>&1 \
		|| { tail -n 5 $(HOLD)/picture.log; exit 1; }
	test `stat -c %s $@` -lt 300000

# layers whose shapes the ECO changed, the masks to be made again
hold-masks: $(HOLD)/masks.txt

$(HOLD)/masks.txt: $(HOLD_RESULTS)/6_final.gds $(REL13_RESULTS)/6_final.gds eco/hold/mask_diff.py
	klayout -b -r eco/hold/mask_diff.py -rd before=$(REL13_RESULTS)/6_final.gds -rd after=$< -rd report=$@.part \
		| tee $(HOLD)/masks.log
	mv $@.part $@

# the spare inventory and the placed checks must fail on a bad input: a
# free spare output shut in by another net's met1, and a functional
# register's clock pin on an undriven net beside a spare flop's
.PHONY: rel13-spares-fault rel13-check-placed-fault

rel13-spares-fault: $(REL13_RESULTS)/6_final.def
	mkdir -p $(REL13)
	CASE_DEF=$< CASE_LEFS="$(FLOW_LEFS)" CASE_OUT=$(REL13)/spare_pin_covered.def \
		openroad -exit -no_init tests/cases/spare_pin_covered.tcl > $(REL13)/spare_pin_covered.log 2>&1 \
		|| { tail -n 5 $(REL13)/spare_pin_covered.log; exit 1; }
	SPARE_DEF=$(REL13)/spare_pin_covered.def SPARE_LEFS="$(FLOW_LEFS)" SPARE_REPORT=$(REL13)/spares_fault.txt \
		$(SPARE_RUN) > $(REL13)/spares_fault.log 2>&1; status=$$?; \
		grep -h '^PASS\|^FAIL' $(REL13)/spares_fault.log; \
		if [ $$status -eq 0 ]; then echo "rel13-spares-fault: the inventory passed a bad input"; exit 1; fi; \
		grep -q '^FAIL spare_inventory: 1 free pins without a usable access spot: {spare_1_inv_2_1/Y' \
			$(REL13)/spares_fault.log || { echo "rel13-spares-fault: the inventory failed, but not on the pin"; exit 1; }
	@echo "rel13-spares-fault: the inventory fails on the shut-in pin, as it must"

rel13-check-placed-fault: $(REL13_RESULTS)/3_place.def
	mkdir -p $(REL13)
	CASE_DEF=$< CASE_LEFS="$(FLOW_LEFS)" CASE_OUT=$(REL13)/placed_unclocked.def \
		openroad -exit -no_init tests/cases/placed_unclocked_register.tcl > $(REL13)/placed_unclocked.log 2>&1 \
		|| { tail -n 5 $(REL13)/placed_unclocked.log; exit 1; }
	CHECK_DEF=$(REL13)/placed_unclocked.def CHECK_LEFS="$(FLOW_LEFS)" CHECK_LIBS="$(PLACED_LIBERTY)" \
		CHECK_SDC=constraints/func.sdc openroad -exit -no_init scripts/check_placed.tcl \
		> $(REL13)/check_placed_fault.log 2>&1; status=$$?; \
		grep -h '^PASS\|^FAIL\|^note' $(REL13)/check_placed_fault.log; \
		if [ $$status -eq 0 ]; then echo "rel13-check-placed-fault: the check passed a bad input"; exit 1; fi; \
		grep -q '^FAIL register_clocks: 1 clock pins without a clock: {u_window' $(REL13)/check_placed_fault.log \
			|| { echo "rel13-check-placed-fault: the check failed, but not on the functional register"; exit 1; }
	@echo "rel13-check-placed-fault: the placed check fails on the functional register alone, as it must"

# four-state and latency of release 1.3's function, release 1.1's
.PHONY: rel13-four-state rel13-latency
rel13-four-state: eco-sources $(ECO_SYNTH)/eolienne_ndc.v
	DESIGN_JSON=design_eco.json FOUR_STATE_NETLIST=$(ECO_SYNTH)/eolienne_ndc.v FOUR_STATE_BUILD=$(REL13)/four_state \
		tools/four_state.sh rtl synth

rel13-latency: eco-sources
	DESIGN_JSON=design_eco.json LATENCY_BUILD=$(REL13)/latency tests/latency/run.sh

# release 1.4
# A speed grade of release 1.3.1's function at a clk period of 10 ns: the
# status hold in the RTL, with the grade's timing changes as a third set of
# patches over release 1.3.1's, laid out again under the flow variant rel14,
# release 1.3's flow with spares. Every rel14 target runs with the grade's
# period in CLK_PERIOD, which the constraints read.
.PHONY: rel14-sources rel14-place rel14-cts rel14-grt rel14-route rel14-final
REL14_PATCHES := $(HOLD_PATCHES) $(wildcard eco/grade_rtl.patch)
REL14_VARIANT := rel14
REL14_RESULTS := $(FLOW_WORK)/results/sky130hd/eolienne_ndc/$(REL14_VARIANT)
REL14_REPORTS := $(FLOW_WORK)/reports/sky130hd/eolienne_ndc/$(REL14_VARIANT)
REL14_INPUTS := $(REL13_INPUTS) flow/rel14/config.mk setup/margins_rel14.txt \
	eco/antenna/find.tcl eco/antenna/route.tcl eco/antenna/splice.py eco/antenna/write_layout.tcl
REL14_MAKE = CLK_PERIOD=$(REL14_PERIOD) $(MAKE) --no-print-directory FLOW_VARIANT=$(REL14_VARIANT) FLOW_ANTENNA_ECO=1 \
	FLOW_CONFIG=flow/rel14/config.mk FLOW_NETLIST=$(REL14_SYNTH)/eolienne_ndc.v FLOW_STAMP=flow-$(REL14_VARIANT) \
	FLOW_VARIANT_INPUTS="$(REL14_INPUTS)" LAYOUT_PICTURE=doc/rel14_layout.png

rel14-sources: $(REL14_SOURCES)/applied

$(eval $(call content_stamp,rel14-sources,$(REL14_PATCHES) $(sort $(wildcard rtl/*.v model/*.sv tb/*.sv tb/models/*.v))))

$(REL14_SOURCES)/applied: $(STAMPS)/rel14-sources
	rm -rf $(REL14_SOURCES)
	mkdir -p $(REL14_SOURCES)
	cp -r rtl model tb $(REL14_SOURCES)/
	for patch in $(REL14_PATCHES); do patch -d $(REL14_SOURCES) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	sha256sum $(REL14_PATCHES) > $@

rel14-place: rel14-sources
	$(REL14_MAKE) place

rel14-cts: rel14-sources
	$(REL14_MAKE) cts

rel14-grt: rel14-sources
	$(REL14_MAKE) grt

rel14-route: rel14-sources
	$(REL14_MAKE) route

rel14-final: rel14-sources
	$(REL14_MAKE) final

# placement checks, proof and early sign-off of release 1.4, with the spare
# inventory on the placed design; the floorplan check holds each macro's
# place and orientation to release 1.0's
.PHONY: rel14-ci-flow rel14-check-floorplan rel14-check-placed rel14-equivalence-placed rel14-signoff-early \
	rel14-spares rel14-spares-placed

$(REL14_PLACED)/eolienne_ndc.v $(REL14_PLACED)/functional.v &: $(REL14_RESULTS)/3_place.odb flow/write_netlist.tcl
	mkdir -p $(REL14_PLACED)
	FLOW_ODB=$< FLOW_NETLIST=$(REL14_PLACED)/eolienne_ndc.v FLOW_FUNCTIONAL_NETLIST=$(REL14_PLACED)/functional.v \
		$(FLOW_SCRIPT_RUN) flow/write_netlist.tcl

rel14-check-floorplan: $(FLOW_RESULTS)/3_place.def
	$(REL14_MAKE) check-floorplan CHECK_MACROS_FROM=$(abspath $(FLOW_RESULTS)/3_place.def)

rel14-check-placed:
	$(REL14_MAKE) check-placed PLACED_DIR=$(REL14_PLACED)

rel14-equivalence-placed: $(REL14_PLACED)/equivalence.json

rel14-signoff-early:
	signoff run signoff/eolienne_ndc_rel14.toml --early $(REL14_RESULTS)/3_place.def --out build/signoff/rel14_early -j 4

rel14-spares-placed: rel14-place
	mkdir -p $(REL14)
	SPARE_DEF=$(REL14_RESULTS)/3_place.def SPARE_LEFS="$(FLOW_LEFS)" SPARE_REPORT=$(REL14)/spares_placed.txt \
		$(SPARE_RUN) > $(REL14)/spares_placed.log 2>&1; status=$$?; \
		grep -h '^spare_inventory:\|^PASS\|^FAIL\|^Error' $(REL14)/spares_placed.log; exit $$status

rel14-spares: $(REL14_RESULTS)/6_final.def
	mkdir -p $(REL14)
	SPARE_DEF=$< SPARE_LEFS="$(FLOW_LEFS)" SPARE_REPORT=$(REL14)/spares.txt \
		$(SPARE_RUN) > $(REL14)/spares.log 2>&1; status=$$?; \
		grep -h '^spare_inventory:\|^PASS\|^FAIL\|^Error' $(REL14)/spares.log; exit $$status

rel14-ci-flow: rel14-sources
	$(MAKE) --no-print-directory place rel14-place
	status=0; \
	for target in rel14-check-repair-margins rel14-check-floorplan rel14-check-placed rel14-check-placed-fault \
			rel14-spares-placed rel14-equivalence-placed rel14-signoff-early; do \
		$(MAKE) --no-print-directory $$target || { echo "rel14-ci-flow: $$target failed"; status=1; }; \
	done; \
	exit $$status

# the placed check must fail on a bad input: a functional register's clock
# pin on an undriven net beside a spare flop's
.PHONY: rel14-check-placed-fault
rel14-check-placed-fault: $(REL14_RESULTS)/3_place.def
	mkdir -p $(REL14)
	CASE_DEF=$< CASE_LEFS="$(FLOW_LEFS)" CASE_OUT=$(REL14)/placed_unclocked.def \
		openroad -exit -no_init tests/cases/placed_unclocked_register.tcl > $(REL14)/placed_unclocked.log 2>&1 \
		|| { tail -n 5 $(REL14)/placed_unclocked.log; exit 1; }
	CLK_PERIOD=$(REL14_PERIOD) CHECK_DEF=$(REL14)/placed_unclocked.def CHECK_LEFS="$(FLOW_LEFS)" CHECK_LIBS="$(PLACED_LIBERTY)" \
		CHECK_SDC=constraints/func.sdc openroad -exit -no_init scripts/check_placed.tcl \
		> $(REL14)/check_placed_fault.log 2>&1; status=$$?; \
		grep -h '^PASS\|^FAIL\|^note' $(REL14)/check_placed_fault.log; \
		if [ $$status -eq 0 ]; then echo "rel14-check-placed-fault: the check passed a bad input"; exit 1; fi; \
		grep -q '^FAIL register_clocks: 1 clock pins without a clock: {u_window' $(REL14)/check_placed_fault.log \
			|| { echo "rel14-check-placed-fault: the check failed, but not on the functional register"; exit 1; }
	@echo "rel14-check-placed-fault: the placed check fails on the functional register alone, as it must"

# own checks, margins, hand-off views and pictures of release 1.4, at the
# grade's clk period
.PHONY: rel14-clock-slew rel14-layout-report rel14-clock-breakdown rel14-rc-check rel14-scan rel14-stage-slack \
	rel14-margins rel14-check-margins rel14-check-repair-margins rel14-views rel14-views-report rel14-views-refresh rel14-pictures \
	rel14-four-state rel14-latency rel14-paths
REL14_SUB = $(REL14_MAKE) LAYOUT_CHECKS=$(abspath $(REL14))/checks
REL14_VIEWS := views/1.4
REL14_POWER ?= build/signoff/eolienne_ndc_rel14/power/instances.tsv
REL14_MARGINS := setup/margins_rel14.txt

rel14-clock-slew:
	$(REL14_SUB) clock-slew

rel14-layout-report:
	$(REL14_SUB) layout-report

rel14-clock-breakdown:
	$(REL14_SUB) BREAKDOWN_POWER=$(abspath $(REL14_POWER)) clock-breakdown

rel14-rc-check: $(REL14_RESULTS)/6_final.def
	$(MAKE) --no-print-directory rc-check RC_DEF=$< RC_WORK=$(REL14)/rcfit

rel14-scan: $(REL14_RESULTS)/6_final.def
	tests/scan/run.sh --def $< --report $(REL14_REPORTS)/scan_chains.rpt --build $(REL14)/scan

rel14-stage-slack:
	$(REL14_MAKE) MARGIN_WORK=$(abspath $(REL14))/margins stage-slack

rel14-margins:
	$(REL14_MAKE) MARGIN_WORK=$(abspath $(REL14))/margins MARGIN_SHEET=$(REL14_MARGINS) MARGIN_PERIOD=$(REL14_PERIOD) margins

rel14-check-margins:
	$(REL14_MAKE) MARGIN_WORK=$(abspath $(REL14))/margins MARGIN_SHEET=$(REL14_MARGINS) check-margins

rel14-check-repair-margins:
	$(REL14_MAKE) MARGIN_SHEET=$(REL14_MARGINS) check-repair-margins

rel14-views:
	$(REL14_SUB) VIEWS=$(abspath $(REL14))/views SCAN_CHAINS=$(REL14_REPORTS)/scan_chains.rpt views

rel14-views-report:
	$(REL14_SUB) VIEWS=$(abspath $(REL14))/views SCAN_CHAINS=$(REL14_REPORTS)/scan_chains.rpt views-report

rel14-views-refresh:
	mkdir -p $(REL14_VIEWS)
	cp $(foreach corner,$(LAYOUT_CORNERS),$(REL14)/views/eolienne_ndc_$(corner).lib) $(REL14_VIEWS)/

rel14-four-state: rel14-sources $(REL14_SYNTH)/eolienne_ndc.v
	DESIGN_JSON=design_rel14.json FOUR_STATE_NETLIST=$(REL14_SYNTH)/eolienne_ndc.v FOUR_STATE_BUILD=$(REL14)/four_state \
		tools/four_state.sh rtl synth

rel14-latency: rel14-sources
	DESIGN_JSON=design_rel14.json LATENCY_BUILD=$(REL14)/latency LATENCY_PERIOD=$(REL14_PERIOD) tests/latency/run.sh

# the reset runs from random start states at the grade's clk period
.PHONY: rel14-random-start
rel14-random-start: rel14-sources
	DESIGN_JSON=design_rel14.json RANDOM_START_PERIOD=$(REL14_PERIOD) RANDOM_START_BUILD=$(REL14)/random_start \
		tools/random_start.sh

# worst setup paths at the slow corner by class of start and end unit, on a
# stage's database as the flow times it (STAGE=3_place, 4_cts or 5_1_grt),
# against the stage's margin in force
STAGE ?= 3_place
rel14-paths:
	mkdir -p $(REL14)/paths
	PATHS_LAYOUT=$(REL14_RESULTS)/$(STAGE).odb PATHS_SDC=$(REL14_RESULTS)/$(STAGE).sdc PATHS_LIBS="$(PLACED_LIBERTY)" \
		PATHS_TABLE=setup/layer_rc.tcl PATHS_PARASITICS=$(if $(filter 5_1_grt,$(STAGE)),global_routing,placement) \
		PATHS_MARGIN=$$(awk '$$1 == "$(if $(filter 3_place,$(STAGE)),place,$(if $(filter 4_cts,$(STAGE)),cts,grt))" \
			&& $$2 > margin { margin = $$2 } END { print margin }' setup/margins_rel12.txt $(REL14_MARGINS)) \
		PATHS_REPORT=$(REL14)/paths/$(STAGE).txt $(FLOW_SCRIPT_RUN) scripts/path_classes.tcl > $(REL14)/paths/$(STAGE).log 2>&1 \
		|| { tail -n 5 $(REL14)/paths/$(STAGE).log; exit 1; }
	grep -h '^path_classes:' $(REL14)/paths/$(STAGE).log

# static drop of both rails on the grade's layout, every instance at the
# workload's power and the memories at their own or at MACRO_MW each
.PHONY: rel14-ir-estimate
REL14_ACTIVITY ?= build/signoff/eolienne_ndc_rel14/activity/activity.tcl
REL14_IR_CASE = $(if $(MACRO_MW),macro_$(MACRO_MW)mW,workload)
rel14-ir-estimate: $(REL14_RESULTS)/6_final.def
	mkdir -p $(REL14)/ir
	IR_DEF=$< IR_LEFS="$(FLOW_LEFS)" IR_MACRO_LIBS="$(filter %.lib,$(abspath $(MACRO_VIEWS)))" \
		IR_SPEF=$(REL14)/views/eolienne_ndc_tt_025C_1v80.spef IR_POWER=$(REL14_POWER) IR_ACTIVITY=$(REL14_ACTIVITY) \
		IR_WORK=$(REL14)/ir MACRO_MW=$(MACRO_MW) openroad -exit -no_init -threads 8 scripts/ir_estimate.tcl \
		> $(REL14)/ir/$(REL14_IR_CASE).log 2>&1; status=$$?; \
		grep -h '^ir_estimate:\|^FAIL\|^Error' $(REL14)/ir/$(REL14_IR_CASE).log; exit $$status

# the grade's layout, and its spare groups, over the routed block
rel14-pictures: doc/rel14_spares.png

doc/rel14_spares.png: $(REL14_RESULTS)/5_route.def flow/rel13/spare_picture.tcl
	mkdir -p $(REL14)
	SPARE_LEFS="$(FLOW_LEFS)" SPARE_DEF=$< SPARE_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -threads 4 -gui -exit -no_init flow/rel13/spare_picture.tcl > $(REL14)/spare_picture.log 2>&1 \
		|| { tail -n 5 $(REL14)/spare_picture.log; exit 1; }
	test `stat -c %s $@` -lt 300000
