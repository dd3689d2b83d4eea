# Synthesis of fse

source $::env(FLOW_SETTINGS)
set out_dir $::env(SYNTH_OUT)
set top $::env(TOP)
set rtl_files $::env(RTL_FILES)
set sdc_file $::env(SDC_FILE)
set mode [expr {[llength $argv] > 0 ? [lindex $argv 0] : "netlist"}]
file mkdir $out_dir

set_thread_count $threads

# Read cells, then macros
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
set_dont_use -quiet $dont_use_synth
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}

# Keep every register of the text
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group cells by module for the count by unit
# Only the count run keeps modules, since kept borders hide the flat pin names that the constraints use.
if {$mode eq "units"} {
  set_keep_hierarchy -all -across
}

# Read and link
read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir $sdc_library_dir $sdc_file

# Give the paths into the delimiter an aim of their own
# The delimiter's per-beat loop misses the clock by about 2 ns. Out of reach, one missed path sets the aim for
# every path of the clock, and units that meet 740.7 ps when built alone came out about 2 ns late. A bound on
# the paths into the delimiter's registers, for synthesis only and near what they reach, leaves the clock's
# aim at its period for the rest. The bound once took in every parser register, and the lanes' adders into
# the checksum and the slot registers then came out as ripple carries 1.3 to 1.6 ns late after placement.
# The layout and sign-off time every path at the clock.
if {$mode eq "netlist"} {
  set parser_registers [get_cells u_parse.u_delimiter.*]
  set_max_delay $synth_parser_bound -to $parser_registers
  puts "synth: paths into [llength $parser_registers] delimiter registers bounded at $synth_parser_bound ps"
}

# Build and write
if {$mode eq "units"} {
  synthesize
  write_netlist -flat -paths $out_dir/synth_units.v
} else {
  synthesize -stages $out_dir/1_synth_stages
  write_netlist $out_dir/1_synth.v
  report_cell_usage > $out_dir/synth_cells.rpt
  report_checks -path_delay max -group_path_count 5 > $out_dir/synth_paths.rpt
}
report_design_area
report_wns
report_tns
