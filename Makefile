# Pyrrhotite-FSE build

DESIGN := fse
BUILD := build/$(DESIGN)
THREADS := 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE ?= constraints/fse_func.sdc

include tools/tools.mk

export THREADS
export FLOW_SETTINGS := flow/settings.tcl
export TOP := $(DESIGN)
export SDC_FILE
export OUT_DIR := $(BUILD)

STAGE = scripts/run_stage.sh
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILE) tools/synth.tcl flow/settings.tcl
FLOORPLAN_INPUTS = $(BUILD)/1_synth.v $(SDC_FILE) $(addprefix flow/,settings.tcl load.tcl floorplan.tcl macros.tcl macro_place.py pins.tcl pdn.tcl scan_swap.tcl)
PLACE_INPUTS = $(BUILD)/2_floorplan.odb $(SDC_FILE) $(addprefix flow/,settings.tcl load.tcl place.tcl scan_stitch.tcl report.tcl)

.PHONY: all synth floorplan place model picture check-floorplan versions clean xcheck
.PHONY: cts route eco gds views signoff bench

all: place

# Synthesis, and a second build with modules kept for the count by unit
synth:
	@$(STAGE) synth $(BUILD) "$(SYNTH_INPUTS)" "$(BUILD)/1_synth.v" \
	  env SYNTH_OUT=$(BUILD) RTL_FILES="$(RTL_FILES)" $(SYNTH_CMD) netlist
	@$(STAGE) synth_units $(BUILD) "$(SYNTH_INPUTS)" "$(BUILD)/synth_units.v" \
	  env SYNTH_OUT=$(BUILD) RTL_FILES="$(RTL_FILES)" $(SYNTH_CMD) units
	@python3 scripts/cells_by_unit.py $(BUILD)/synth_units.v --flat $(BUILD)/1_synth.v --out $(BUILD)/synth_cells_by_unit.txt

# Floorplan, pins, taps, grid and scan swap
floorplan: synth
	@$(STAGE) floorplan $(BUILD) "$(FLOORPLAN_INPUTS)" "$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def" \
	  env NETLIST=$(BUILD)/1_synth.v $(LAYOUT_CMD) flow/floorplan.tcl

# Placement, scan stitching and repair
place: floorplan
	@$(STAGE) place $(BUILD) "$(PLACE_INPUTS)" "$(BUILD)/3_place.odb $(BUILD)/3_place.def" \
	  env INPUT_DB=$(BUILD)/2_floorplan.odb STAGE=place $(LAYOUT_CMD) flow/place.tcl
	@python3 scripts/slvt_share.py $(BUILD)/3_place.def --out $(BUILD)/reports/place_slvt.txt

# Later stages
cts route eco gds views signoff bench:
	@echo "$@: not written yet"
	@exit 1

# Checks and pictures
check-floorplan:
	python3 scripts/check_floorplan.py $(BUILD)/3_place.def --settings flow/settings.tcl

picture: doc/fse_layout.png

doc/fse_layout.png: $(BUILD)/3_place.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_place.def PICTURE_PNG=$(BUILD)/layout_full.png $(PICTURE_CMD) flow/picture.tcl
	convert $(BUILD)/layout_full.png -resize 1400x -colors 64 $@

model:
	model/run.sh

# Four-state check that no control output is unknown after reset
XCHECK_DIR := build/xcheck
CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(CELL_MODELS) $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") models/*.sv tests/xcheck/fse_xcheck_tb.sv > $(XCHECK_DIR)/files.f
	@echo "xcheck: simulating $$(wc -l < $(XCHECK_DIR)/files.f) files in four states"
	@$(XCHECK_CMD) $(XCHECK_DIR)/files.f > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; \
	  grep -E "xcheck:|XCHECK" $(XCHECK_DIR)/xcheck.log; \
	  grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log && [ $$status -eq 0 ]

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/[0-9]_* $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/macro_plan.* $(BUILD)/scan_chains.order $(BUILD)/synth_*
