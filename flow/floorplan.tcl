# Floorplan

source [file join [file dirname [info script]] load.tcl]

# Sum cell and macro area
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set plain 0
  foreach {pattern why} $scan_exclude_rules {
    if {[regexp $pattern [$inst getName]]} {
      set plain 1
    }
  }
  if {!$plain && [regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin ne "NULL"} {
      set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
      set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
  }
}
puts [format "floorplan: cells %.1f um2, scan swap adds %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]

# Size the die at the target utilization
# Taps are estimated from the rows over a few passes, since they depend on the core width.
set site_width 0.054
set row_height 0.27
set tap_master_db [$db findMaster $tap_master]
set tap_area [expr {[$tap_master_db getWidth] * [$tap_master_db getHeight] / double($dbu * $dbu)}]
set tap_area_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $scan_growth + $tap_area_total + $macro_area) / $target_utilization}]
  # Solve (r*h - 2m)(h - 2m) = core area for the die height h
  set a $aspect_ratio
  set m $core_margin
  set b [expr {-2.0 * $m * ($a + 1.0)}]
  set c [expr {4.0 * $m * $m - $core_area}]
  set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set core_rows [expr {2 * int(round(($die_height - 2.0 * $m) / $row_height / 2.0))}]
  set core_sites [expr {int(round(($a * $die_height - 2.0 * $m) / $site_width))}]
  set core_width [expr {$core_sites * $site_width}]
  set core_height [expr {$core_rows * $row_height}]
  set taps_per_row [expr {int($core_width / (2.0 * $tap_distance)) + 3}]
  set tap_area_total [expr {$core_rows * $taps_per_row * $tap_area}]
}
puts [format "floorplan: synthesis at %.0f%% would give a die of %.3f x %.3f um" [expr {100 * $target_utilization}] \
  [expr {$core_width + 2.0 * $m}] [expr {$core_height + 2.0 * $m}]]

# Keep the outline of the RTL freeze
# Later RTL changes move the synthesized area a little, and the outline must not follow them.
lassign $frozen_outline die_width die_height
set core_rows [expr {2 * int(round(($die_height - 2.0 * $m) / $row_height / 2.0))}]
set core_sites [expr {int(round(($die_width - 2.0 * $m) / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2.0 * $m}]
set die_height [expr {$core_height + 2.0 * $m}]
set core_box [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um, %d rows" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $core_rows]

# Layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Macros, pins, taps and grid
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo
source [file join [file dirname [info script]] pdn.tcl]

# Swap flops for their scan twins
source [file join [file dirname [info script]] scan_swap.tcl]

# Report utilization at the outline
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set utilization [expr {100.0 * $placed_area / ($core_width * $core_height)}]
set summary [open $report_dir/floorplan.txt w]
puts $summary [format "die_um %.3f %.3f" $die_width $die_height]
puts $summary [format "core_um %.3f %.3f %.3f %.3f" {*}$core_box]
puts $summary [format "aspect %.3f" [expr {$die_width / $die_height}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "scan_growth_um2 %.1f" $scan_growth]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.2f" $utilization]
close $summary
puts [format "floorplan: utilization %.2f%% (cells with scan flops, taps and macros over the core)" $utilization]

save_stage 2_floorplan
