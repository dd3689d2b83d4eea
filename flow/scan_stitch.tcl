# Scan chain stitching

# Sort scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks]
  if {[llength $clocks] != 1} {
    error "scan_stitch: [$inst getName] is clocked by [llength $clocks] clocks"
  }
  dict lappend domains [get_name $clocks] $inst
}
set flop_total 0
dict for {clock flops} $domains {
  incr flop_total [llength $flops]
}

# Share the chains out by flop count, at least one a domain
set shares [dict create]
set given 0
dict for {clock flops} $domains {
  set exact [expr {double($scan_chain_count) * [llength $flops] / $flop_total}]
  set count [expr {max(1, int($exact))}]
  dict set shares $clock $count
  dict set remainders $clock [expr {$exact - $count}]
  incr given $count
}
while {$given != $scan_chain_count} {
  set step [expr {$given < $scan_chain_count ? 1 : -1}]
  set best ""
  dict for {clock rest} $remainders {
    if {$step < 0 && [dict get $shares $clock] == 1} {
      continue
    }
    if {$best eq "" || $step * $rest > $step * [dict get $remainders $best]} {
      set best $clock
    }
  }
  dict set shares $best [expr {[dict get $shares $best] + $step}]
  dict set remainders $best [expr {[dict get $remainders $best] - $step}]
  incr given $step
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order each domain in vertical bands, serpentine within each band
set chains {}
set strip [expr {int($scan_strip_height * $dbu)}]
dict for {clock flops} $domains {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list {*}[location $inst] $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set count [dict get $shares $clock]
  set size [expr {int(ceil(double([llength $keyed]) / $count))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band {}
    foreach entry [lrange $keyed [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]] {
      lassign $entry x y inst
      set row [expr {$y / $strip}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend band [list $row $along $inst]
    }
    set band [lsort -integer -index 1 $band]
    set band [lsort -integer -index 0 $band]
    set order {}
    foreach entry $band {
      lappend order [lindex $entry 2]
    }
    lappend chains [list $clock $order]
  }
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc add_cell {master_name name x y} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    set net [lindex $inputs 0]
  }
}

# Stitch each chain from scan_in to scan_out
set listing [open $report_dir/scan_chains.txt w]
puts $listing "# chain clock flops inverted_stages output_inverter first last"
set order_file [open $out_dir/scan_chains.order w]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    puts $order_file "$index $clock [$inst getName]"
  }

  # Detach scan_out from its tie-off and drive it from the chain
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_dead_drivers $old_net
  }
  set length [llength $order]
  set inverter "no"
  # Every SDFH stage inverts, so an odd chain gets an inverter to read out true.
  if {$length % 2} {
    lassign [location [lindex $order end]] x y
    set cell [add_cell $scan_output_inverter "scan_out_inverter_$index" $x $y]
    [$cell findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_inverted_$index"]
    [$cell findITerm Y] connect $previous
    set inverter "yes"
  }
  $out_port connect $previous
  puts $listing [format "%d %s %d %d %s %s %s" $index $clock $length $length $inverter \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
close $order_file

# Build the scan enable tree along the chains
set loads {}
foreach chain $chains {
  foreach inst [lindex $chain 1] {
    lappend loads [$inst findITerm SE]
  }
}
set scan_enable_net [port_net scan_en]
set level 0
set fanout $scan_enable_fanout
while {[llength $loads] > $scan_enable_branching} {
  set master [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]
  set drivers {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [location [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name "scan_en_l${level}_[llength $drivers]"
    set buffer [add_cell $master $name [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lappend drivers [$buffer findITerm A]
  }
  puts "scan_stitch: scan_en level $level has [llength $drivers] $master"
  set loads $drivers
  set fanout $scan_enable_branching
  incr level
}
foreach iterm $loads {
  $iterm connect $scan_enable_net
}
puts $listing "# scan_en tree of $level levels"
close $listing
dict for {clock count} $shares {
  puts "scan_stitch: $clock [llength [dict get $domains $clock]] flops in $count chains"
}
