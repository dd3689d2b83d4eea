# Context fetch paths by bank

set stage $::env(STAGE)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] load_corners.tcl]

# Read the final parasitics, or estimate them from the placement
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  foreach corner $corners {
    read_spef -corner $corner $out_dir/6_final.spef
  }
}

# Time the read of each bank's macros to the registers that take it
# Each bank is two context macros and one pending-range macro, and the worst of the three is the bank's figure.
set handle [open $report_dir/${stage}_fetch_paths.txt w]
puts $handle "# context fetch at $stage, slow corner, worst path from each bank's macro clock pins"
puts $handle "# bank slack_ps arrival_ps required_ps start end"
set worst_slack 1e9
set worst_bank -1
for {set bank 0} {$bank < 8} {incr bank} {
  set pins [get_pins -quiet [list u_context.u_ctx_bank${bank}_lo.u_macro/clk u_context.u_ctx_bank${bank}_hi.u_macro/clk \
    u_context.u_pend_bank${bank}.u_macro/clk]]
  if {[llength $pins] != 3} {
    error "fetch_paths: bank $bank has [llength $pins] macro clock pins, not 3"
  }
  set path [lindex [find_timing_paths -from $pins -path_delay max -scene slow -group_path_count 1] 0]
  if {$path eq ""} {
    error "fetch_paths: no timed path from bank $bank"
  }
  set slack [expr {[get_property $path slack]}]
  set arrival [expr {[get_property $path arrival]}]
  set required [expr {[get_property $path required]}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $handle [format "%d %.1f %.1f %.1f %s %s" $bank $slack $arrival $required $start $end]
  if {$slack < $worst_slack} {
    set worst_slack $slack
    set worst_bank $bank
  }
}
puts $handle [format "worst bank %d, slack %.1f ps" $worst_bank $worst_slack]
close $handle
puts [format "fetch_paths: worst bank %d, slack %.1f ps" $worst_bank $worst_slack]

# Write the worst bank's full path
set pins [get_pins [list u_context.u_ctx_bank${worst_bank}_lo.u_macro/clk u_context.u_ctx_bank${worst_bank}_hi.u_macro/clk \
  u_context.u_pend_bank${worst_bank}.u_macro/clk]]
report_checks -from $pins -path_delay max -fields {capacitance slew fanout} -digits 1 > $report_dir/${stage}_fetch_worst.txt
