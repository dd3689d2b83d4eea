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

# Repair slew against a tighter limit
# The flow's extraction reads the slew of a weak driver on a long wire up to a tenth below sign-off's (run 43:
# hold80860/Y at 310 ps here and 341 ps in sign-off, against 320), so the ECO repairs to 90% of the limit.
set_max_transition $eco_slew_limit [current_design]

# Report the violations left by routing
proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 1]
  return [lindex $text end]
}
set setup_before [worst_slack max]
set hold_before [worst_slack min]
puts [format "eco: before repair, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Read the late core_clk arrival of a pin at the slow corner
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 2 $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  error "eco: no core_clk arrival at [get_full_name $pin]"
}

# Find the cell that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Measure the registers on the routed parasitics, every eighth one
proc measure_registers {} {
  set sample {}
  set seen 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match */CLK [get_full_name $pin]] && [incr seen] % 8 == 0} {
      lappend sample [slow_arrival $pin]
    }
  }
  set ::register_latency [expr {[tcl::mathop::+ {*}$sample] / [llength $sample]}]
  set ::register_low [expr {[tcl::mathfunc::min {*}$sample] - $::register_latency}]
  set ::register_high [expr {[tcl::mathfunc::max {*}$sample] - $::register_latency}]
  puts [format "eco: core_clk registers at %.1f ps on average, from %+.1f to %+.1f ps, over %d registers" \
    $::register_latency $::register_low $::register_high [llength $sample]]
}
measure_registers

# Repair on the routed design
remove_fillers
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# Bring back each macro clock that has left its window
# Routing delays the registers more than the macro branches, so macros drift after the tree stage. A context
# macro keeps its offset within the limit less the guard, and a plain macro stays within the spread of the
# registers. An early macro gets padding buffers in front of its pin, each worth about the delay of the buffer
# that drives the pin now. A late one loses its last padding buffer, or is fed from one tree level further up.
proc retune_macros {} {
  global block context_macro_pattern context_clock_offset macro_clock_buffer register_latency register_low register_high
  set bound [expr {$::clock_offset_limit - $::clock_offset_guard}]
  set changes 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    foreach pin {clk rclk} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set sta_pin [get_pins [$inst getName]/$pin]
      if {[catch {slow_arrival $sta_pin} latency]} {
        continue
      }
      if {[regexp $context_macro_pattern [$inst getName]]} {
        lassign [list [expr {-$bound}] $bound [expr {-$context_clock_offset}]] low high aim
      } else {
        lassign [list $register_low $register_high 0.0] low high aim
      }
      set offset [expr {$latency - $register_latency}]
      set driver [net_driver [$iterm getNet]]
      set step [expr {[slow_arrival [get_pins [$driver getName]/Y]] - [slow_arrival [get_pins [$driver getName]/A]]}]
      if {$offset < $low} {
        set count [expr {max(1, int(round(($aim - $offset) / $step)))}]
        for {set index 0} {$index < $count} {incr index} {
          insert_buffer -buffer_cell $macro_clock_buffer -load_pins $sta_pin \
            -buffer_name clock_retune_$::retune_count -net_name clock_retune_net_$::retune_count
          incr ::retune_count
          incr changes
        }
        puts [format "eco: %s/%s at %+.1f ps gets %d padding buffers of about %.1f ps" [$inst getName] $pin $offset \
          $count $step]
      } elseif {$offset > $high} {
        if {[regexp {^clock_(offset|retune)_[0-9]+$} [$driver getName]]} {
          set name [$driver getName]
          remove_buffers $name
          puts [format "eco: %s/%s at %+.1f ps loses padding buffer %s" [$inst getName] $pin $offset $name]
        } else {
          set feed [net_driver [[$driver findITerm A] getNet]]
          if {$feed eq "NULL" || [net_driver [[$feed findITerm A] getNet]] eq "NULL"} {
            puts [format "eco: WARNING %s/%s at %+.1f ps has no tree level above its feed" [$inst getName] $pin $offset]
            continue
          }
          [$driver findITerm A] disconnect
          [$driver findITerm A] connect [[$feed findITerm A] getNet]
          $driver setLocation {*}[$feed getLocation]
          puts [format "eco: %s/%s at %+.1f ps is fed from the input of %s" [$inst getName] $pin $offset [$feed getName]]
        }
        incr changes
      }
    }
  }
  return $changes
}
set retune_count 0
set changes [retune_macros]
puts "eco: $changes macro clock changes"

# Repair design rules, setup and hold
repair_design
repair_timing -setup
repair_design

# Repair the test nets, which case analysis hides from repair
unset_case_analysis [get_ports $test_ports]
repair_design
set_case_analysis 0 [get_ports $test_ports]

# Guard the hold of the ring inputs
# Sign-off times a port from the register nearest the mean arrival of its clock at each corner alone. At FF it
# took a ring_clk register 44 ps ahead of the ring_in_frame flops, which then missed hold by 4.5 ps, while this
# stage, with both corners loaded, showed them above +7 ps (run 50). A ring input has 3 ns for setup, so its hold
# is repaired against an arrival 50 ps earlier than the constraint gives, up to the final report.
set_input_delay {*}[at_mean_arrival ring_clk] -min -$ring_input_hold_guard [get_ports ring_in_*]

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added by repair"

# Route the changed nets, then the nets of any marker again from scratch
# The incremental route can leave a short between two untouched nets, and extraction then refuses the layout.
proc route_changes {pass} {
  detailed_route -output_drc $::report_dir/eco_drc_$pass.rpt -verbose 1
  detailed_route -check_only -output_drc $::report_dir/eco_drc_check.rpt
  set markers [count_markers $::report_dir/eco_drc_check.rpt]
  puts "eco: $markers router DRC markers after pass $pass"
  for {set round 1} {$markers > 0 && $round <= 3} {incr round} {
    set handle [open $::report_dir/eco_drc_check.rpt]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
    close $handle
    global_route -start_incremental
    foreach name $names {
      set net [$::block findNet [string range $name 4 end]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    puts "eco: round $round of pass $pass routes [llength $names] nets again"
    detailed_route -output_drc $::report_dir/eco_drc_${pass}_$round.rpt -verbose 1
    detailed_route -check_only -output_drc $::report_dir/eco_drc_check.rpt
    set markers [count_markers $::report_dir/eco_drc_check.rpt]
    puts "eco: $markers router DRC markers after round $round of pass $pass"
  }
  return $markers
}
set markers [route_changes 1]

# Repair hold, then slew, again on the routed wires
# Buffers that the first pass put in before routing got longer wires than estimated, and run 14 was left
# with 253 pins over their slew limit against 85 before the grid was widened. Hold comes first, because the
# delay cells drive their loads weakly: the other way round left 166 of them over the limit (run 15).
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/6_pass1.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/6_pass1.spef
}
set cells_before [llength [$block getInsts]]
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_design
unset_case_analysis [get_ports $test_ports]
repair_design
set_case_analysis 0 [get_ports $test_ports]
detailed_placement
global_route -end_incremental
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added by the second pass"
set markers [route_changes 2]

# Check the macro clocks again on the wires of the second pass
# The padding buffers of the first check are sized on the parasitics of routing, and the repairs and
# reroutes after them moved some macros by 20 ps or more (run 24 left u_record.u_hold_row0_col1 40 ps
# ahead of the mean), so each macro is brought back into its window once more. A macro clocked later needs its
# inputs' hold repaired again.
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/6_retune.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/6_retune.spef
}
measure_registers
global_route -start_incremental
set changes [retune_macros]
if {$changes > 0} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
}
detailed_placement
global_route -end_incremental
puts "eco: $changes macro clock changes on the second check"
if {$changes > 0} {
  set markers [route_changes retune]
}

# Repair slew again on the wires of the second pass
# The second pass sizes its buffers for wires that it can only estimate, and routing made some of them longer:
# run 17 found 59 pins over the slew limit, the worst at 0.856 ns after a BUFx3 on a 34 um net. Each round
# extracts the routed wires afresh and repairs what is over, for at most three rounds.
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -ext_model_file $rc_rules
  write_spef $out_dir/6_slew.spef
  foreach corner $corners {
    read_spef -corner $corner $out_dir/6_slew.spef
  }
  set slew_pins [sta::max_slew_violation_count]
  puts "eco: $slew_pins pins over their slew limit before slew round $round"
  if {$slew_pins == 0} {
    break
  }
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental
  repair_design
  unset_case_analysis [get_ports $test_ports]
  repair_design
  set_case_analysis 0 [get_ports $test_ports]
  detailed_placement
  global_route -end_incremental
  puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added by slew round $round"
  set markers [route_changes slew$round]
}

# Upsize the buffers that still drive a pin over its slew limit
# Each new buffer brings a new wire, which the router can detour again through the crowded parser region
# (runs 20 and 21 ended their repair rounds with three such pins), so this step only puts a stronger buffer
# in place of each driver that is a buffer.
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/6_slew.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/6_slew.spef
}
with_output_to_variable text {report_check_types -max_slew -violators}
set upsized {}
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
  set driver ""
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]]] {
    if {[get_property $pin direction] eq "output"} {
      set driver [get_cells -of_objects $pin]
    }
  }
  if {$driver eq "" || ![string match BUF* [get_property $driver ref_name]]} {
    puts "eco: WARNING $pin_name is over its slew limit behind a driver that is not a buffer"
    continue
  }
  set name [get_full_name $driver]
  if {[lsearch -exact $upsized $name] < 0 && [get_property $driver ref_name] ne $slew_driver_buffer} {
    lappend upsized $name
  }
}
if {[llength $upsized] > 0} {
  global_route -start_incremental
  foreach name $upsized {
    puts "eco: $name [get_property [get_cells $name] ref_name] becomes $slew_driver_buffer"
    replace_cell [get_cells $name] [get_lib_cells */$slew_driver_buffer]
  }
  detailed_placement
  global_route -end_incremental
  set markers [route_changes upsize]
}
puts "eco: [llength $upsized] slew drivers upsized"

# Size the cells on the output paths that miss their budget
# Setup repair takes endpoints from the worst one down and stops far above the output ports. On run 32 it left
# desc_valid behind three INVx1 cells driving 9 to 17 fF, 129 ps short in the flow and 112 ps in sign-off.
# Each free cell on the worst path of such a port tries every drive of its own function and threshold and
# keeps the one that gives the port the best slack, for at most three rounds.
proc drive_variants {master} {
  if {![regexp {^([A-Z0-9]+?)x([0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> base drive suffix]} {
    return {}
  }
  set variants {}
  foreach cell [get_lib_cells -quiet */${base}x*_$suffix] {
    set name [get_name $cell]
    if {[regexp "^${base}x\[0-9\]+f?_$suffix\$" $name] && ![get_property $cell dont_use]} {
      lappend variants $name
    }
  }
  return [lsort -unique $variants]
}

proc size_output_path {port} {
  set path [lindex [find_timing_paths -to $port -path_delay max] 0]
  set resized 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set name [get_full_name $cell]
    set inst [$::block findInst $name]
    set master [get_property $cell ref_name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [get_property [lindex [get_lib_cells */$master] 0] is_sequential]} {
      continue
    }
    set best $master
    set best_slack [get_property $port slack_max]
    foreach variant [drive_variants $master] {
      replace_cell $name $variant
      set slack [get_property $port slack_max]
      if {$slack > $best_slack + 0.5} {
        set best $variant
        set best_slack $slack
      }
    }
    replace_cell $name $best
    if {$best ne $master} {
      puts [format "eco: %s %s becomes %s, %s at %.1f ps" $name $master $best [get_full_name $port] $best_slack]
      incr resized
    }
  }
  return $resized
}

set sized 0
global_route -start_incremental
foreach port [all_outputs] {
  set start_slack [get_property $port slack_max]
  for {set round 1} {$round <= 3 && [get_property $port slack_max] < 0} {incr round} {
    if {[size_output_path $port] == 0} {
      break
    }
    incr sized
  }
  if {$start_slack < 0} {
    puts [format "eco: output %s from %.1f to %.1f ps" [get_full_name $port] $start_slack [get_property $port slack_max]]
  }
}
detailed_placement
global_route -end_incremental
if {$sized > 0} {
  set markers [route_changes outputs]
}

# Repair hold once more on the final wires
# The hold repair after the second macro check works on estimated wires for its new cells, and once routed
# one input of a held-record macro was still 3.4 ps short.
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/6_slew.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/6_slew.spef
}
set hold_slack [sta::worst_slack_cmd min]
puts [format "eco: worst hold slack %.1f ps before the last hold round" [expr {$hold_slack * 1e12}]]
if {$hold_slack < 0} {
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  detailed_placement
  global_route -end_incremental
  puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added by the last hold round"
  set markers [route_changes hold]
}
set antennas [check_antennas -report_file $report_dir/eco_antenna.txt]
puts "eco: $antennas antenna violations"

# Time the ring inputs by the constraint again
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_in_*]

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
