# Placement

source [file join [file dirname [info script]] load.tcl]
set_dont_use $dont_use_place

# Keep each half of the fetch mux between its four banks
# Each half register also feeds the sequence store at the east end, which pulls it and its 4:1 mux away from
# the banks and stretches the mux over the whole row. A region in the band above the middle of its banks
# holds the registers and the mux gates before them, so the register sits midway, as the fetch plan has it.
# The placer closes a region to all other cells, so it is kept to about three times their area.
proc fetch_cone {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      continue
    }
    lappend found $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend found {*}[fetch_cone $input [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_bottom 0
foreach inst [$block getInsts] {
  if {[regexp $context_macro_pattern [$inst getName]]} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
foreach {half first_bank} {low 0 high 4} {
  set left 1e12
  set right 0
  for {set bank $first_bank} {$bank < $first_bank + 4} {incr bank} {
    foreach side {lo hi} {
      set macro [$block findInst u_context.u_ctx_bank${bank}_${side}.u_macro]
      if {$macro eq "NULL"} {
        error "place: context macro of bank $bank ($side) is missing"
      }
      set left [expr {min($left, [[$macro getBBox] xMin])}]
      set right [expr {max($right, [[$macro getBBox] xMax])}]
    }
  }

  # Collect the registers and their mux cones
  set members [dict create]
  set registers 0
  foreach inst [$block getInsts] {
    if {![regexp "^u_context\\.${half}_half\\\\?\\\[" [$inst getName]]} {
      continue
    }
    dict set members [$inst getName] $inst
    incr registers
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} {
        foreach cell [fetch_cone $iterm $fetch_cone_depth] {
          dict set members [$cell getName] $cell
        }
      }
    }
  }
  if {$registers == 0} {
    error "place: no register found for the $half half of the fetch mux"
  }
  set area 0
  dict for {name inst} $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }

  # Size the region from its cells' area
  set width [expr {int($fetch_region_width * $dbu)}]
  set height [expr {int(ceil(3 * $area / $width / $row_height)) * $row_height}]
  set middle [expr {($left + $right) / 2}]
  set bottom [expr {$band_bottom + int($fetch_region_gap * $dbu)}]
  if {$bottom + $height > [$core yMax]} {
    error "place: the $half fetch region does not fit in the band"
  }
  set region [odb::dbRegion_create $block fetch_${half}_half]
  odb::dbBox_create $region [expr {$middle - $width / 2}] $bottom [expr {$middle + $width / 2}] [expr {$bottom + $height}]
  set group [odb::dbGroup_create $region fetch_${half}_half]
  dict for {name inst} $members {
    $group addInst $inst
  }
  puts [format "place: %d %s-half fetch registers and %d mux cells held in %.1f by %.1f um at x %.1f um" $registers \
    $half [expr {[dict size $members] - $registers}] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
    [expr {$middle / double($dbu)}]]
}

# Pad every cell by a site on each side
# The parser's cells carry more pins for their area than the router can reach where the placer packs them to
# its density. Without the padding a spot of the parser region at that density kept tens of router markers.
set_placement_padding -global -left $place_padding -right $place_padding

# Place, then stitch the chains by location
global_placement -timing_driven -density $place_density -skip_io
source [file join [file dirname [info script]] scan_stitch.tcl]
global_placement -incremental -timing_driven -density $place_density -skip_io

# Drive each far reset synchronizer through its own repeaters
# A reset pin and its gate stand at the west edge, and the core reset also has synchronizers beside the
# descriptor and record ports, 400 to 650 um away. Design repair strung about 25 small buffers along that net,
# 330 ps past the one-period bound on the raw resets. Each synchronizer farther than the spacing from its gate
# now gets a chain of strong buffers on the straight line between them, which later repair leaves as it is,
# since it otherwise sized them down and strung small buffers between them again.
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set reset_loads [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(.*)\.rst_(meta|sync)(\$\w*)?$} [$inst getName] -> prefix] || ![[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] ni {SETN RESETN}} {
      continue
    }
    set driver [net_driver_inst $net]
    if {$driver eq "NULL" || [string match TIE* [[$driver getMaster] getName]]} {
      continue
    }
    dict lappend reset_loads "$prefix [$net getName]" [$inst getName]/[[$iterm getMTerm] getName]
  }
}
set reset_buffers {}
dict for {key pins} $reset_loads {
  lassign $key prefix net_name
  set driver [net_driver_inst [$block findNet $net_name]]
  lassign [inst_center $driver] from_x from_y
  lassign [inst_center [$block findInst [lindex [split [lindex $pins 0] /] 0]]] to_x to_y
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {int(ceil($distance / $reset_repeater_spacing)) - 1}]
  set loads [get_pins $pins]
  for {set step $count} {$step >= 1} {incr step -1} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / ($count + 1.0)}]
    set y [expr {$from_y + ($to_y - $from_y) * $step / ($count + 1.0)}]
    set buffer [insert_buffer -buffer_cell $reset_repeater -load_pins $loads -location [list $x $y] \
      -buffer_name reset_repeater -net_name reset_repeater_net]
    lappend reset_buffers $buffer
    set loads [get_pins [get_full_name $buffer]/A]
  }
  if {$count > 0} {
    puts [format "place: %s %.0f um from its reset gate, %d repeaters" $prefix $distance $count]
  }
}
foreach buffer $reset_buffers {
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
}
puts "place: [llength $reset_buffers] reset repeaters"

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Pull the two flops of each synchronizer together
# The placer sees one short net between them and may still part them by tens of microns, which lengthens the
# settling node. The legalizer then moves the pair by a site or two at most. A data synchronizer keeps its
# first flop in place, and a reset synchronizer its second, whose loads include the port handshakes.
set synchronizer_flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.(rst_meta|rst_sync|meta|sync)(\$\w*)?$} [$inst getName] -> prefix stage]
      && [[$inst getMaster] isSequential]} {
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
  if {$first_stage eq "rst_meta"} {
    lassign [$second getLocation] x y
    $first setOrient [$second getOrient]
    $first setLocation [expr {$x - [[$first getMaster] getWidth]}] $y
  } else {
    lassign [$first getLocation] x y
    $second setOrient [$first getOrient]
    $second setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
  }
  incr pulled
}
puts "place: $pulled synchronizer pairs pulled together"
detailed_placement

# Repair once more on the legal placement, then setup
# The first pass left about a hundred wide nets over their slew limit on the full design.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_design

# Put a buffer between each handshake port and its reset gate
# The handshake ports meet the gates that force them inactive in reset, and those gates would then see the
# outside load and slew themselves. Buffering every port that meets logic put 450 to 600 buffers along the
# north edge, which the router could not clear. Setup repair once took the buffer of desc_ready out again, so each
# is kept from later repair.
foreach name $handshake_ports {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "place: handshake port $name is missing"
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_name port_buffer]
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] -buffer_name port_buffer]
  }
  set_dont_touch $buffer
}
puts "place: [llength $handshake_ports] handshake ports given a buffer"

# Repair the test nets, which case analysis hides from repair
# Both modes hold scan_en and test_mode constant, so repair leaves their trees alone, yet sign-off holds every
# net to its slew limit.
unset_case_analysis [get_ports $test_ports]
repair_design
set_case_analysis 0 [get_ports $test_ports]
detailed_placement
check_placement
global_connect

source [file join [file dirname [info script]] report.tcl]
save_stage 3_place

# Estimate congestion by a trial global route, kept out of the saved database
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt
