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
