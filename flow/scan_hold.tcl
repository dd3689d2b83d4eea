# Scan clock balance and scan port hold in shift

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
set_dont_use $dont_use_place
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_route.spef
}

# Read the late scan_clk arrival of a pin at the slow corner
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 2 $pin]
  if {[regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  error "scan_hold: no scan_clk arrival at [get_full_name $pin]"
}

# Average the arrival over a list of pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [slow_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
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

# Sample every eighth register clock pin, as the mean that the tester times the scan ports from
set register_pins {}
set seen 0
foreach pin [all_registers -clock_pins] {
  if {[string match */CLK [get_full_name $pin]] && [incr seen] % 8 == 0} {
    lappend register_pins $pin
  }
}

# Collect the scan port registers of each domain from the chain order
set port_registers [dict create]
set handle [open $out_dir/scan_chains.order]
set previous_chain ""
while {[gets $handle line] >= 0} {
  lassign $line chain clock name
  if {$chain ne $previous_chain} {
    if {$previous_chain ne ""} {
      dict lappend port_registers $previous_clock [get_pins "$previous_name/CLK"]
    }
    dict lappend port_registers $clock [get_pins "$name/CLK"]
  }
  lassign [list $chain $clock $name] previous_chain previous_clock previous_name
}
close $handle
dict lappend port_registers $previous_clock [get_pins "$previous_name/CLK"]

# Print the mean arrival of the registers and of each domain's port registers
proc report_balance {label} {
  set mean [mean_arrival $::register_pins]
  set text [format "scan_hold: %s, register mean %.1f ps" $label $mean]
  dict for {clock pins} $::port_registers {
    append text [format ", %s port registers %.1f ps" $clock [mean_arrival $pins]]
  }
  puts $text
  return $mean
}
report_balance "before balance"

# Open the routed design for changes
remove_fillers
global_route -start_incremental
set cells_before [llength [$block getInsts]]

# Strengthen the scan_clk buffers in front of the root muxes
# In func scan_clk carries no clock, so design repair buffered it with small cells like any slow net, and setup
# repair may have put inverter pairs there. The core
# mux sits at the core_clk trunk, far from the west pins, and in shift that made the core tree about 650 ps
# later than the tcp_clk and ring_clk trees at run 16. Each buffer from the scan_clk pin to a mux input takes a
# strong clock buffer.
set muxes [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_(core|tcp|ring)_clock_mux\.u_select$} [$inst getName] -> domain]} {
    dict set muxes ${domain}_clk $inst
  }
}
if {[dict size $muxes] != 3} {
  error "scan_hold: found [dict size $muxes] root muxes instead of 3"
}
set strengthened {}
dict for {clock mux} $muxes {
  set net [[$mux findITerm B1] getNet]
  while {[set driver [net_driver $net]] ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set strong $scan_clock_buffer
    } elseif {[string match INV* $master]} {
      set strong $scan_clock_inverter
    } else {
      error "scan_hold: [$driver getName] on the scan_clk branch of $clock is neither a buffer nor an inverter"
    }
    if {[lsearch -exact $strengthened $driver] < 0} {
      replace_cell [get_cells [$driver getName]] [get_lib_cells */$strong]
      lappend strengthened $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}
puts "scan_hold: [llength $strengthened] scan_clk buffers and inverters now $scan_clock_buffer or $scan_clock_inverter"
set register_mean [report_balance "after strengthening"]

# Delay the scan_clk input of the tcp_clk and ring_clk muxes up to the register mean
# Their trees are short, so in shift their chains' port registers clocked well ahead of the core registers,
# and the tester's scan_out hold needed about 20 delay cells at each of those ports. The delay sits in front
# of the mux input that only shift uses, so func timing does not change.
foreach clock {tcp_clk ring_clk} {
  set mux [dict get $muxes $clock]
  set pins [dict get $port_registers $clock]
  for {set count 0} {$count < $scan_balance_limit} {incr count} {
    set short [expr {$register_mean - [mean_arrival $pins]}]
    if {$short <= 0} {
      break
    }
    set cell [insert_buffer -buffer_cell $scan_balance_cell -load_pins [get_pins [$mux getName]/B1] \
      -buffer_name scan_balance_${clock} -net_name scan_balance_${clock}_net]
    set over [expr {[mean_arrival $pins] - $register_mean}]
    if {$over > $short} {
      remove_buffers [get_full_name $cell]
      break
    }
  }
  puts [format "scan_hold: %s mux input delayed by %d %s, port registers at %.1f ps" $clock $count \
    $scan_balance_cell [mean_arrival $pins]]
}
report_balance "after balance"

# Read the shift constraints again on the balanced trees
# The scan ports are timed from the register nearest the mean scan_clk arrival, which the SDC picks when it is
# read. Picked before the balance, that register no longer stood at the mean, and hold repair left scan_in[14]
# 31 ps short in sign-off.
read_sdc $::env(SDC_FILE)

# Guard the hold of the scan inputs
# The ECO stage after this one repairs func alone, and its clock changes took scan_in[15] from +5 to -10 ps in
# shift (run 43, -17 ps in sign-off). A scan input has the whole shift period for setup, so its hold is
# repaired against an arrival 40 ps earlier than the constraint gives.
set_input_delay {*}[at_mean_arrival scan_clk] -min -$scan_input_hold_guard [get_ports scan_in*]

# Buffer each scan input that meets a flop directly
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set bare 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_name scan_port_buffer
    incr port_buffers
  }
}
puts "scan_hold: $port_buffers scan inputs given a buffer"

# Repair setup under the shift constraints
# The ring node's output register lies about 650 um from its east-edge ports. The func budget of 2.0 ns in a
# 5 ns period allows that, but the 1,000 ps bound that shift puts on every functional port does not (run 17:
# 63 ring_out outputs over, the worst by 0.675 ns). The repair only adds buffers and sizes cells up, because
# with threshold swaps allowed it moved the func path from the core reset synchronizer to rec_valid onto
# slower cells, 165 ps later (run 22). The margin is for the wires that routing gives the new buffers.
repair_timing -setup -setup_margin $shift_setup_margin -skip_vt_swap -skip_size_down -skip_remap -skip_gate_cloning -skip_cell_moves -skip_placing_again
with_output_to_variable text {report_worst_slack -max -digits 1}
puts "scan_hold: after setup repair in shift, [string trim $text]"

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
# The tester times the scan ports from the mean scan_clk arrival, so a chain that starts on a late core_clk
# branch takes scan_in too late. The other misses are a few ps on chain links and functional inputs after
# routing, which the func repair of the ECO stage would also mend.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
puts "scan_hold: [expr {[llength [$block getInsts]] - $cells_before}] cells added in all"
set misses [hold_misses]
puts "scan_hold: [llength $misses] shift hold misses after repair"

# Route the changed nets
detailed_route -output_drc $report_dir/scan_hold_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement
save_stage 5_scan
