SYNTHESIS ?= gatesyn
EQUIVALENCE ?= eqcheck
EQUIVALENCE_WALL_S ?= 1800

SLOW_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
comma := ,
empty :=
space := $(empty) $(empty)

# synthesis
$(SYNTH_DIR)/eolienne_ndc.v: tools/synth.tcl $(SYNTH_DIR)/lanes constraints/func.sdc setup/dont_use.txt \
		setup/layer_rc.tcl $(MACRO_VIEWS) $(SYNTH_SOURCES)
	rm -rf $(SYNTH_DIR)/stages $@
	$(SYNTHESIS) tools/synth.tcl $(LANES) $(SYNTH_DIR) $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h '\[FLOW-040\]' $(SYNTH_DIR)/synth.log

# reference and proof
# the checker refuses inputs in its own folder and paths through links, so it
# runs in the real parent of the synthesis folder
EQUIVALENCE_HOME = $(realpath $(SYNTH_DIR)/..)
EQUIVALENCE_PART = $(notdir $(SYNTH_DIR))

$(SYNTH_DIR)/ref.v: $(SYNTH_DIR)/lanes $(MACRO_VIEWS) $(SYNTH_SOURCES)
	$(SYNTHESIS) ref --top eolienne_ndc --lib $(SLOW_LIBERTY) $(foreach view,$(filter %.lib,$(MACRO_VIEWS)),--lib $(view)) \
		-G LANES=$(LANES) --findings $(SYNTH_DIR)/ref.findings -o $@ $(SYNTH_SOURCES)

EQUIVALENCE_LIBERTY = $(realpath $(SLOW_LIBERTY) $(filter %.lib,$(MACRO_VIEWS)))

$(SYNTH_DIR)/equivalence.yaml: $(SYNTH_DIR)/lanes $(MACRO_VIEWS)
	printf '%s\n' \
		"input_paths:" \
		"  - ['$(EQUIVALENCE_PART)/ref.v', '$(EQUIVALENCE_PART)/ref.v.boxes']" \
		"  - ['$(EQUIVALENCE_PART)/eolienne_ndc.v', '$(EQUIVALENCE_PART)/ref.v.boxes']" \
		"verilog_design1_top: 'eolienne_ndc'" \
		"verilog_design2_top: 'eolienne_ndc'" \
		"liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(EQUIVALENCE_LIBERTY)))]" \
		"mode: replace" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock: ['clk', 'hclk']" \
		"control_rule: off" \
		"hints: ['$(EQUIVALENCE_PART)/stages']" \
		"threads: 8" \
		"budget_wall_s: $(EQUIVALENCE_WALL_S)" \
		"report_json: '$(EQUIVALENCE_PART)/equivalence.json'" \
		"log_file: '$(EQUIVALENCE_PART)/equivalence.log'" > $@

$(SYNTH_DIR)/equivalence.json: $(SYNTH_DIR)/eolienne_ndc.v $(SYNTH_DIR)/ref.v $(SYNTH_DIR)/equivalence.yaml
	rm -f $@
	cd $(EQUIVALENCE_HOME) && $(EQUIVALENCE) --config $(EQUIVALENCE_PART)/equivalence.yaml \
		> $(EQUIVALENCE_PART)/equivalence.out 2>&1; status=$$?; \
		grep -h 'Verdict' $(EQUIVALENCE_PART)/equivalence.out; \
		test $$status -eq 0 || { rm -f $(EQUIVALENCE_PART)/equivalence.json; echo "exit $$status"; exit 1; }

# place and route
# laypnr runs the flow's OpenROAD steps and writes the DEF views
PLACE_AND_ROUTE ?= /usr/local/bin/laypnr
FLOW_TOOLS = OPENROAD_EXE=$(PLACE_AND_ROUTE)
FLOW_SCRIPT_RUN = $(PLACE_AND_ROUTE) -exit -no_init -threads 8
