# Tool commands

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
VIEW_TOOL := openroad

SYNTH_CMD = $(SYNTH_TOOL) tools/synth.tcl
LAYOUT_CMD = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS)
PICTURE_CMD = $(VIEW_TOOL) -exit -no_splash -threads $(THREADS)

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# Four-state reset check
XCHECK_CMD = $(SIM_TOOL) sim --top fse_xcheck_tb --seed 1 -f

# Scan shift simulation of the routed netlist, which takes its file list last
SCAN_SIM_CMD = $(SIM_TOOL) sim --top scan_shift_tb --seed 1 -nospecify -f

# Equivalence of the last netlist against the RTL
# The scan outputs leave both sides, since the chains drive them, and scan_en is held at 0. The check runs in
# the build folder's real path, because it refuses inputs reached through a link.
# The reset holds the three reset pins low for 16 ticks with test_mode at 0, since test_mode blocks the clear of
# the synchronizers. 16 ticks carry the reset through the synchronizers, the crossings and the rst_q stages,
# and fewer leave some registers unset. Without a reset no relation between the registers is found.
# The reference has x where lane_partial and queue are read past their ends, so an x may take any value.
EQUIV_REF_CMD = $(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(MACRO_NAMES)) --remove-port scan_out
EQUIV_CMD = $(EQUIV_TOOL) --config
define EQUIV_JOB
input_paths:
  - ['$(EQUIV_NAME)/reference.v', '$(EQUIV_NAME)/reference.v.boxes']
  - ['$(EQUIV_NAME)/netlist.v', '$(EQUIV_NAME)/reference.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [core_clk, tcp_clk, ring_clk, scan_clk]
hints: ['1_synth_stages']
constants: {scan_en: 0}
reset: {core_rst_n: 0, tcp_rst_n: 0, ring_rst_n: 0, test_mode: 0}
reset_cycles: 16
control_rule: off
budget_wall_s: $(EQUIV_WALL_S)
threads: $(THREADS)
report_json: '$(EQUIV_NAME)/report.json'
log_file: '$(EQUIV_NAME)/check.log'
endef
export EQUIV_JOB
