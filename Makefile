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
CTS_INPUTS = $(BUILD)/3_place.odb $(SDC_FILE) $(addprefix flow/,settings.tcl load_corners.tcl cts.tcl report.tcl clock_report.tcl)
ROUTE_INPUTS = $(BUILD)/4_cts.odb $(SDC_FILE) $(addprefix flow/,settings.tcl load_corners.tcl route.tcl report.tcl clock_report.tcl)
SCAN_HOLD_INPUTS = $(BUILD)/5_route.odb $(BUILD)/5_route.spef $(BUILD)/scan_chains.order constraints/fse_shift.sdc $(addprefix flow/,settings.tcl load_corners.tcl scan_hold.tcl)
ECO_INPUTS = $(BUILD)/5_scan.odb $(BUILD)/5_route.spef $(SDC_FILE) $(addprefix flow/,settings.tcl load_corners.tcl eco.tcl report.tcl clock_report.tcl)
VIEW_INPUTS = $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SDC_FILE) $(addprefix flow/,settings.tcl load_corners.tcl views.tcl)
SHIFT_VIEW_INPUTS = $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/reports/scan_chains.txt constraints/fse_shift.sdc $(addprefix flow/,settings.tcl load_corners.tcl views.tcl)
VIEWS = $(BUILD)/views
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
MACRO_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef)
CELL_GDS = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
EQUIV_LIBS = $(sort $(wildcard $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(addprefix $(PLATFORM_DIR)/lib/NLDM/,$(addsuffix .lib,$(MACRO_NAMES)))
EQUIV_NAME = equivalence
EQUIV_DIR = $(BUILD)/$(EQUIV_NAME)
EQUIV_NETLIST ?= $(BUILD)/6_final.v
EQUIV_WALL_S = 3600
comma := ,
space := $(subst ,, )

.PHONY: all synth floorplan place model picture check-floorplan versions clean xcheck
.PHONY: cts route scan-hold eco gds views equivalence layout-checks signoff bench power-sources scan-shift scan-listing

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
	@env INPUT_DB=$(BUILD)/3_place.odb STAGE=place CORNERS=slow $(LAYOUT_CMD) flow/fetch_paths.tcl > $(BUILD)/logs/place_fetch_paths.log 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/place_fetch_paths.log; exit 1; }
	@grep "^fetch_paths:" $(BUILD)/logs/place_fetch_paths.log

# Clock trees, macro clocks, skew schedule and repair at two corners
cts: place
	@$(STAGE) cts $(BUILD) "$(CTS_INPUTS)" "$(BUILD)/4_cts.odb $(BUILD)/4_cts.def" \
	  env INPUT_DB=$(BUILD)/3_place.odb STAGE=cts $(LAYOUT_CMD) flow/cts.tcl

# Global and detailed routing, fill
route: cts
	@$(STAGE) route $(BUILD) "$(ROUTE_INPUTS)" "$(BUILD)/5_route.odb $(BUILD)/5_route.def $(BUILD)/5_route.spef" \
	  env INPUT_DB=$(BUILD)/4_cts.odb STAGE=route $(LAYOUT_CMD) flow/route.tcl

# Hold at the scan ports under the shift constraints
scan-hold: route
	@$(STAGE) scan_hold $(BUILD) "$(SCAN_HOLD_INPUTS)" "$(BUILD)/5_scan.odb $(BUILD)/5_scan.def" \
	  env INPUT_DB=$(BUILD)/5_route.odb STAGE=scan_hold SDC_FILE=constraints/fse_shift.sdc $(LAYOUT_CMD) flow/scan_hold.tcl

# Repair on extracted parasitics, incremental route and fill
eco: scan-hold
	@$(STAGE) eco $(BUILD) "$(ECO_INPUTS)" "$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef" \
	  env INPUT_DB=$(BUILD)/5_scan.odb STAGE=final $(LAYOUT_CMD) flow/eco.tcl
	@python3 scripts/slvt_share.py $(BUILD)/6_final.def --out $(BUILD)/reports/final_slvt.txt
	@env INPUT_DB=$(BUILD)/6_final.odb STAGE=final CORNERS=slow $(LAYOUT_CMD) flow/fetch_paths.tcl > $(BUILD)/logs/final_fetch_paths.log 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/final_fetch_paths.log; exit 1; }
	@grep "^fetch_paths:" $(BUILD)/logs/final_fetch_paths.log

# Cell layouts merged into the routed design
gds: eco
	@$(STAGE) gds $(BUILD) "$(BUILD)/6_final.def flow/gds.py" "$(BUILD)/6_final.gds" \
	  python3 flow/gds.py --def $(BUILD)/6_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --out $(BUILD)/6_final.gds

# Hand-off views, each corner's timing in a session of its own
views: eco
	@$(STAGE) views_abstract $(BUILD) "$(VIEW_INPUTS)" "$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN).spef" \
	  env INPUT_DB=$(BUILD)/6_final.odb VIEW=abstract CORNERS=slow $(LAYOUT_CMD) flow/views.tcl
	@$(STAGE) views_shift $(BUILD) "$(SHIFT_VIEW_INPUTS)" "$(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/scan_chains.txt" \
	  env INPUT_DB=$(BUILD)/6_final.odb VIEW=shift CORNERS=slow SDC_FILE=constraints/fse_shift.sdc $(LAYOUT_CMD) flow/views.tcl
	@$(STAGE) views_slow $(BUILD) "$(VIEW_INPUTS)" "$(VIEWS)/$(DESIGN)_slow.lib" \
	  env INPUT_DB=$(BUILD)/6_final.odb VIEW=timing CORNERS=slow $(LAYOUT_CMD) flow/views.tcl
	@$(STAGE) views_fast $(BUILD) "$(VIEW_INPUTS)" "$(VIEWS)/$(DESIGN)_fast.lib" \
	  env INPUT_DB=$(BUILD)/6_final.odb VIEW=timing CORNERS=fast $(LAYOUT_CMD) flow/views.tcl

# Equivalence of the last netlist against the RTL, run from the real folder
equivalence: eco
	@mkdir -p $(EQUIV_DIR)
	@echo "equivalence: writing the reference from $(words $(RTL_FILES)) RTL files"
	@$(EQUIV_REF_CMD) -o $(EQUIV_DIR)/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }
	@python3 scripts/remove_ports.py $(EQUIV_NETLIST) --top $(DESIGN) --port scan_out --out $(EQUIV_DIR)/netlist.v
	@echo "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: checking $(EQUIV_NETLIST), log in $(EQUIV_DIR)/run.log"
	@cd "$$(cd $(BUILD) && pwd -P)" && $(EQUIV_CMD) $(EQUIV_NAME)/job.yaml > $(EQUIV_NAME)/run.log 2>&1; status=$$?; \
	  tail -n 15 $(EQUIV_NAME)/run.log; echo "equivalence: exit $$status"; exit $$status

# Own layout checks, each run even after a failure
layout-checks:
	@status=0; \
	python3 scripts/clock_tree.py $(BUILD)/reports/final_clock_sinks.txt --schedule $(BUILD)/reports/skew_schedule.txt \
	  --out $(BUILD)/reports/final_clock_check.txt || status=1; \
	python3 scripts/hold_area.py $(BUILD)/6_final.def --lef $(CELL_LEFS) $(MACRO_LEFS) --out $(BUILD)/reports/final_hold_area.txt || status=1; \
	python3 scripts/sync_placement.py $(BUILD)/6_final.def || status=1; \
	python3 scripts/check_floorplan.py $(BUILD)/6_final.def || status=1; \
	exit $$status

# Feed points of the IR analysis, from the final grid
power-sources: eco
	python3 scripts/power_sources.py $(BUILD)/6_final.def --out signoff/fse.power.toml

# Testbench on the RTL, every run
bench:
	bash tests/run_bench.sh

# Whole sign-off from a clean build, then the own checks
# On six cores the whole sign-off peaked near 35 GB at this size and took about four hours (run 17).
signoff: gds views power-sources
	@status=0; \
	signoff run signoff/fse.toml -j 6 || status=1; \
	$(MAKE) layout-checks || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) equivalence || status=1; \
	$(MAKE) scan-shift || status=1; \
	exit $$status

# Checks and pictures
check-floorplan:
	python3 scripts/check_floorplan.py $(BUILD)/3_place.def --settings flow/settings.tcl

picture: doc/fse_layout.png runs/routed_layout.png

doc/fse_layout.png: $(BUILD)/3_place.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_place.def PICTURE_PNG=$(BUILD)/layout_full.png $(PICTURE_CMD) flow/picture.tcl
	convert $(BUILD)/layout_full.png -resize 1400x -colors 64 $@

runs/routed_layout.png: $(BUILD)/6_final.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/6_final.def PICTURE_WIRES=1 PICTURE_PNG=$(BUILD)/layout_routed.png $(PICTURE_CMD) flow/picture.tcl
	convert $(BUILD)/layout_routed.png -resize 1400x -colors 64 $@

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

# Shift through every chain of the last netlist
SCAN_NETLIST ?= $(BUILD)/6_final.v
SCAN_DIR ?= $(BUILD)/scan_shift

scan-shift:
	@python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --order $(BUILD)/scan_chains.order \
	  --listing $(BUILD)/reports/scan_chains.txt --cells $(CELL_MODELS) --macros $(wildcard models/*.sv) \
	  --tb tb/scan_shift_tb.sv --out $(SCAN_DIR) --sim "$(SCAN_SIM_CMD)"

# Chain listing for the tester, from the stitched layout
SCAN_LISTING_RUN ?= $(BUILD)
scan-listing:
	@python3 scripts/scan_listing.py --chains $(BUILD)/reports/scan_chains.txt --source "$(SCAN_LISTING_RUN)" --out doc/scan.rst

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/[0-9]_* $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/macro_plan.* $(BUILD)/scan_chains.order $(BUILD)/synth_*
