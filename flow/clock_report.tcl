# Clock latency report

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]

# Read the late arrival of a clock pin at the slow corner
proc slow_latency {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 2 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return $late
  }
  return ""
}

# List every core_clk sink with its latency and kind
set handle [open $report_dir/${stage}_clock_sinks.txt w]
puts $handle "# pin kind latency_ps (core_clk, slow corner, late, derated)"
set sink_count 0
set register_total 0.0
set register_count 0
set scheduled {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  set inst [$block findInst [file dirname $name]]
  set kind register
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    set kind macro
    if {[regexp $context_macro_pattern [$inst getName]]} {
      set kind scheduled
    }
  }
  set latency [slow_latency $pin core_clk]
  if {$latency eq ""} {
    set latency none
  } elseif {$kind eq "register"} {
    set register_total [expr {$register_total + $latency}]
    incr register_count
  } elseif {$kind eq "scheduled"} {
    lappend scheduled [list $name $latency]
  }
  puts $handle "$name $kind $latency"
  incr sink_count
}
close $handle
puts "$stage: $sink_count core_clk sinks written to $report_dir/${stage}_clock_sinks.txt"

# Write the skew schedule with the latencies of this stage
set register_mean [expr {$register_count > 0 ? $register_total / $register_count : 0.0}]
set handle [open $report_dir/skew_schedule.txt w]
puts $handle [format "# core_clk skew schedule at %s, slow corner, late latency; mean register latency %.1f ps" \
  $stage $register_mean]
puts $handle "# pin latency_ps offset_ps target_ps reason"
foreach entry $scheduled {
  lassign $entry name latency
  set offset [expr {$latency - $register_mean}]
  puts $handle [format "%s %.1f %.1f %.1f %s" $name $latency $offset [expr {-$context_clock_offset}] \
    $context_clock_reason]
  if {abs($offset) > $clock_offset_limit} {
    puts "$stage: WARNING $name offset [format %.1f $offset] ps is beyond $clock_offset_limit ps"
  }
}
close $handle
puts [format "%s: %d scheduled sinks written to %s, mean register latency %.1f ps" $stage [llength $scheduled] \
  $report_dir/skew_schedule.txt $register_mean]

# Report latency and skew by clock at the slow corner
set handle [open $report_dir/${stage}_clock.txt w]
foreach clock {core_clk tcp_clk ring_clk} {
  with_output_to_variable text [list report_clock_latency -clock $clock -scenes slow -digits 1]
  puts $handle $text
  with_output_to_variable text [list report_clock_skew -clock $clock -scenes slow -digits 1]
  puts $handle $text
}
close $handle
