# Scan port hold in shift

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
set_dont_use $dont_use_place
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_route.spef
}

# List the shift hold misses
proc hold_misses {} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $misses
}
set misses [hold_misses]
puts "scan_hold: [llength $misses] shift hold misses before repair"
foreach miss $misses {
  puts [format "scan_hold:   %s %.1f ps" {*}$miss]
}

# Repair them with delay cells
# The tester times the scan ports from the mean scan_clk arrival, so a chain on the early tcp_clk or ring_clk
# tree drives scan_out too soon, and a chain that starts on a late core_clk branch takes scan_in too late.
# The other misses are a few ps on chain links and functional inputs after routing, which the func repair of
# the ECO stage would also mend.
remove_fillers
global_route -start_incremental
set cells_before [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
puts "scan_hold: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
set misses [hold_misses]
puts "scan_hold: [llength $misses] shift hold misses after repair"

# Route the changed nets
detailed_route -output_drc $report_dir/scan_hold_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement
save_stage 5_scan
