# Routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
set_dont_use $dont_use_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route globally and stop on overflow
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
if {[catch {global_route -congestion_report_file $report_dir/route_congestion.rpt} message]} {
  puts "route: global route failed: $message"
  puts "route: FAIL overflow, see $report_dir/route_congestion.rpt"
  exit 1
}
puts "route: global route has no overflow"

# Check antennas on the global routes
set antennas [check_antennas -report_file $report_dir/route_antenna_global.txt]
puts "route: $antennas antenna violations on the global routes"

# Route in detail and count the markers
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
detailed_route -check_only -output_drc $report_dir/route_drc_check.rpt
set markers [count_markers $report_dir/route_drc_check.rpt]
puts "route: $markers router DRC markers"

# Check antennas on the wires
set antennas [check_antennas -report_file $report_dir/route_antenna.txt]
puts "route: $antennas antenna violations"

# Fill the rows and join the supplies
filler_placement $fill_cells
global_connect
check_placement

# Save before extraction, which drops the router's patches
save_stage 5_route

# Extract and report
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/5_route.spef
read_spef -corner slow $out_dir/5_route.spef
read_spef -corner fast $out_dir/5_route.spef
set extracted 1
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set handle [open $report_dir/route_summary.txt w]
puts $handle "drc_markers $markers"
puts $handle "antenna_violations $antennas"
close $handle
