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

# Pull the second flop of each synchronizer beside its first
# The placer sees one short net between them and may still part them by tens of microns, which lengthens the
# settling node. The legalizer then moves the pair by a site or two at most.
set synchronizer_flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.(rst_meta|rst_sync|meta|sync)(\$\w*)?$} [$inst getName] -> prefix stage]} {
    dict set synchronizer_flops $prefix $stage $inst
  }
}
set pulled 0
dict for {prefix stages} $synchronizer_flops {
  set first_stage [expr {[dict exists $stages rst_meta] ? "rst_meta" : "meta"}]
  set second_stage [expr {$first_stage eq "rst_meta" ? "rst_sync" : "sync"}]
  if {![dict exists $stages $first_stage] || ![dict exists $stages $second_stage]} {
    error "place: synchronizer $prefix lacks a flop"
  }
  set first [dict get $stages $first_stage]
  set second [dict get $stages $second_stage]
  lassign [$first getLocation] x y
  $second setOrient [$first getOrient]
  $second setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
  incr pulled
}
puts "place: $pulled synchronizer pairs pulled together"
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
