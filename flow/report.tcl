# Stage reports

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
if {![info exists extracted]} {
  estimate_parasitics -placement
}

# Report slack and the worst paths
report_wns > $report_dir/${stage}_wns.txt
report_tns > $report_dir/${stage}_tns.txt
report_worst_slack -min > $report_dir/${stage}_hold.txt
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end > $report_dir/${stage}_setup_ends.txt
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $report_dir/${stage}_setup_paths.txt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format end > $report_dir/${stage}_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
report_design_area > $report_dir/${stage}_area.txt
foreach file {wns tns hold area} {
  puts "$stage: [string trim [read [set handle [open $report_dir/${stage}_$file.txt]]]]"
  close $handle
}

# Count cells by kind
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } else {
    set kind cell
  }
  dict incr counts $kind
}
set handle [open $report_dir/${stage}_cells.txt w]
dict for {kind count} $counts {
  puts $handle "$kind $count"
  puts "$stage: $count ${kind}s"
}
close $handle
