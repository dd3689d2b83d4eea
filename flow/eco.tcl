# Scripted ECO

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
set_dont_use $dont_use_place

# Read the extracted parasitics of each corner
# The platform has one set of extraction rules, so both corners read the flow's file unless SIGNOFF_SPEF_DIR
# names sign-off's parasitics folder.
foreach corner $corners {
  set spef $out_dir/5_route.spef
  if {[info exists ::env(SIGNOFF_SPEF_DIR)]} {
    set spef $::env(SIGNOFF_SPEF_DIR)/[dict get $signoff_corners $corner].spef
  }
  puts "eco: corner $corner reads $spef"
  read_spef -corner $corner $spef
}

# Report the violations left by routing
proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 1]
  return [lindex $text end]
}
set setup_before [worst_slack max]
set hold_before [worst_slack min]
puts [format "eco: before repair, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Repair on the routed design
remove_fillers
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup -within_reach
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added by repair"

# Route the changed nets
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
detailed_route -check_only -output_drc $report_dir/eco_drc_check.rpt
set markers [count_markers $report_dir/eco_drc_check.rpt]
puts "eco: $markers router DRC markers"
set antennas [check_antennas -report_file $report_dir/eco_antenna.txt]
puts "eco: $antennas antenna violations"

# Fill and join the supplies
filler_placement $fill_cells
global_connect
check_placement

# Save before extraction, and write the netlist without physical cells
save_stage 6_final
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $out_dir/6_final.v

# Extract and report
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/6_final.spef
}
set extracted 1
set ::env(STAGE) final
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set handle [open $report_dir/final_summary.txt w]
puts $handle [format "setup_before_ps %.1f" $setup_before]
puts $handle [format "hold_before_ps %.1f" $hold_before]
puts $handle "drc_markers $markers"
puts $handle "antenna_violations $antennas"
close $handle
