# Clock tree

source [file join [file dirname [info script]] load_corners.tcl]
set_dont_use $dont_use_place
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Take the macro clock pins off their nets
# The tree builder would put the macros on a tree of their own, clocked well ahead of the registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    lappend macro_clock_pins [list $inst [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the clock nets"

# Build the trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the buffered nets below a clock root, each as {net driver}
proc tree_nets {root_name} {
  set root [$::block findNet $root_name]
  set found [list [list $root NULL]]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list [$output getNet] $inst]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Tell whether a net feeds register clock pins
proc feeds_registers {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Measure a distance in microns between an instance and a driver
proc distance {inst driver} {
  set a [$inst getBBox]
  set b [$driver getBBox]
  set dx [expr {abs(([$a xMin] + [$a xMax]) / 2.0 - ([$b xMin] + [$b xMax]) / 2.0)}]
  set dy [expr {abs(([$a yMin] + [$a yMax]) / 2.0 - ([$b yMin] + [$b yMax]) / 2.0)}]
  return [expr {($dx + $dy) / $::dbu}]
}

# Hang each macro on the nearest leaf of its own register tree
set leaves_by_root [dict create]
foreach entry $macro_clock_pins {
  lassign $entry inst pin root_name
  if {![dict exists $leaves_by_root $root_name]} {
    set leaves {}
    foreach node [tree_nets $root_name] {
      lassign $node net driver
      if {$driver ne "NULL" && [feeds_registers $net]} {
        lappend leaves [list $net $driver]
      }
    }
    dict set leaves_by_root $root_name $leaves
    puts "cts: clock net $root_name has [llength $leaves] leaf nets"
  }
  set best ""
  set best_distance 1e9
  foreach leaf [dict get $leaves_by_root $root_name] {
    set length [distance $inst [lindex $leaf 1]]
    if {$length < $best_distance} {
      set best_distance $length
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "cts: no leaf net found for [$inst getName]/$pin on $root_name"
  }
  [$inst findITerm $pin] connect [lindex $best 0]
}
estimate_parasitics -placement

# Measure the mean register latency of core_clk at the slow corner
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 2 $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  error "cts: no core_clk arrival at [get_full_name $pin]"
}
set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[string match */CLK [get_full_name $pin]]} {
    lappend register_pins $pin
  }
}

# Average every eighth register, which gives the mean within a picosecond at this skew
proc mean_latency {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    if {[incr count] % 8 == 0} {
      set total [expr {$total + [slow_arrival $pin]}]
    }
  }
  return [expr {$total / ($count / 8)}]
}
set register_latency [mean_latency $register_pins]
puts [format "cts: mean core_clk register latency %.1f ps over every eighth of %d registers" $register_latency \
  [llength $register_pins]]

# Find the buffer that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# List the tree buffers above a macro's leaf, the leaf first
proc tree_ancestors {leaf count} {
  set found [list $leaf]
  while {[llength $found] < $count} {
    set parent [net_driver [[[lindex $found end] findITerm A] getNet]]
    if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
      break
    }
    lappend found $parent
  }
  return $found
}

# Feed a macro's clock buffer from the input net of a tree buffer, and place it beside that buffer
proc feed_branch {branch ancestor} {
  set location [$ancestor getLocation]
  $branch setLocation [lindex $location 0] [lindex $location 1]
  [$branch findITerm A] disconnect
  [$branch findITerm A] connect [[$ancestor findITerm A] getNet]
}

# Give each macro a clock buffer of its own
# A macro clock pin loads a net as much as a leaf cluster does. Each macro therefore gets a strong buffer,
# placed beside the tree buffer whose input net feeds it, so that the wire to the macro hangs on the new
# buffer alone. That is the leaf for most macros.
set context_branches {}
set plain_branches {}
set index 0
foreach entry $macro_clock_pins {
  lassign $entry inst pin root_name
  set iterm [$inst findITerm $pin]
  set leaf [net_driver [$iterm getNet]]
  set sta_pin [get_pins [$inst getName]/$pin]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins $sta_pin \
    -buffer_name macro_clock_$index -net_name macro_clock_net_$index
  set branch [net_driver [$iterm getNet]]
  feed_branch $branch $leaf
  incr index
  if {[regexp $context_macro_pattern [$inst getName]]} {
    lappend context_branches [list $sta_pin $branch [tree_ancestors $leaf $context_branch_level]]
  } elseif {$pin ne "wclk"} {
    lappend plain_branches [list $sta_pin $branch [tree_ancestors $leaf $macro_clock_levels]]
  }
}
estimate_parasitics -placement

# Feed each plain core_clk macro from the level that brings it nearest the registers
# The lower macro of each stacked pending pair has its pin between the two macros, far from the rows, and
# needs a level further up than the others.
set plain_arrivals {}
for {set level 1} {$level <= $macro_clock_levels} {incr level} {
  foreach entry $plain_branches {
    lassign $entry sta_pin branch ancestors
    feed_branch $branch [lindex $ancestors [expr {min($level, [llength $ancestors]) - 1}]]
  }
  estimate_parasitics -placement
  foreach entry $plain_branches {
    dict lappend plain_arrivals [lindex $entry 0] [slow_arrival [lindex $entry 0]]
  }
}
set raised 0
foreach entry $plain_branches {
  lassign $entry sta_pin branch ancestors
  set misses [lmap time [dict get $plain_arrivals $sta_pin] {expr {abs($time - $register_latency)}}]
  set best [lsearch -real -exact $misses [tcl::mathfunc::min {*}$misses]]
  feed_branch $branch [lindex $ancestors [expr {min($best + 1, [llength $ancestors]) - 1}]]
  if {$best > 0} {
    incr raised
  }
}
estimate_parasitics -placement
puts "cts: $raised plain macros fed from above their leaves"

# Measure the mean again with the plain macros in place
# A macro branch fed from above its leaf loads a net that many registers share and makes them all later, so
# the context targets are set against the mean as it stands, and measured again once those branches are fed.
set register_latency [mean_latency $register_pins]
set target [expr {$register_latency - $context_clock_offset}]
puts [format "cts: mean core_clk register latency %.1f ps with the plain macros fed" $register_latency]

# Try each context macro at every level above its leaf
# The wire from a far tree buffer can cost more than the stages it skips, so each macro keeps the level at
# which it arrives latest without passing its target, or its earliest one when none is early enough.
set arrivals {}
for {set level 1} {$level <= $context_branch_level} {incr level} {
  foreach entry $context_branches {
    lassign $entry sta_pin branch ancestors
    feed_branch $branch [lindex $ancestors [expr {min($level, [llength $ancestors]) - 1}]]
  }
  estimate_parasitics -placement
  foreach entry $context_branches {
    dict lappend arrivals [lindex $entry 0] [slow_arrival [lindex $entry 0]]
  }
  puts "cts: context macros measured $level levels above their leaves"
}
set context_pins {}
foreach entry $context_branches {
  lassign $entry sta_pin branch ancestors
  set times [dict get $arrivals $sta_pin]
  set best [lsearch -real -exact $times [tcl::mathfunc::min {*}$times]]
  set best_time -1e9
  for {set level 0} {$level < [llength $times]} {incr level} {
    set time [lindex $times $level]
    if {$time <= $target + 5 && $time > $best_time} {
      set best $level
      set best_time $time
    }
  }
  feed_branch $branch [lindex $ancestors [expr {min($best + 1, [llength $ancestors]) - 1}]]
  lappend context_pins $sta_pin
}
estimate_parasitics -placement
set register_latency [mean_latency $register_pins]
set target [expr {$register_latency - $context_clock_offset}]
puts [format "cts: mean core_clk register latency %.1f ps with the context macros fed" $register_latency]

# Pad each early context macro up to its target
set padding 0
for {set pass 0} {$pass < 4} {incr pass} {
  set padded 0
  foreach sta_pin $context_pins {
    if {$target - [slow_arrival $sta_pin] >= 10} {
      insert_buffer -buffer_cell $macro_clock_buffer -load_pins $sta_pin \
        -buffer_name clock_offset_$padding -net_name clock_offset_net_$padding
      incr padding
      incr padded
    }
  }
  puts "cts: schedule pass $pass added $padded padding buffers"
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
}
set register_latency [mean_latency $register_pins]
foreach sta_pin $context_pins {
  set offset [expr {[slow_arrival $sta_pin] - $register_latency}]
  puts [format "cts: %s offset %.1f ps" [get_full_name $sta_pin] $offset]
  if {abs($offset) > $clock_offset_limit} {
    puts "cts: WARNING [get_full_name $sta_pin] offset [format %.1f $offset] ps is beyond $clock_offset_limit ps"
  }
}
puts "cts: [llength $context_pins] context macros scheduled with $padding padding buffers"

# Read the constraints again on the built tree
# The port budgets now refer to the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at the fast corner
repair_design
repair_timing -setup
repair_design
detailed_placement
estimate_parasitics -placement
unset_dont_use $hold_cells
set hold_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
puts "cts: hold repair added [expr {[llength [$block getInsts]] - $hold_before}] cells"
detailed_placement
check_placement
global_connect

# Report and save
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
save_stage 4_cts
