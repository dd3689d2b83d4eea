# Placement

source [file join [file dirname [info script]] load.tcl]
set_dont_use $dont_use_place

# Place, then stitch the chains by location
global_placement -timing_driven -density $place_density -skip_io
source [file join [file dirname [info script]] scan_stitch.tcl]
global_placement -incremental -timing_driven -density $place_density -skip_io

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Repair once more on the legal placement
# The first pass left about a hundred wide nets over their slew limit on the full design.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

source [file join [file dirname [info script]] report.tcl]
save_stage 3_place

# Estimate congestion by a trial global route, kept out of the saved database
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt
