# Pin placement

# Sort ports by edge group
set pin_groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set matched ""
  foreach {group edge pattern} $pin_edges {
    if {[regexp $pattern $name]} {
      set matched $group
      break
    }
  }
  if {$matched eq ""} {
    error "pins: port $name belongs to no edge group"
  }
  dict lappend pin_groups $matched $name
}

# Find the held-record macros and the session band
set hold_west 1e9
set hold_east -1e9
foreach inst [find_macros fakeram_256x128 {hold_row[0-9]+_col[0-9]+}] {
  set box [$inst getBBox]
  set hold_west [expr {min($hold_west, [$box xMin] / double($dbu))}]
  set hold_east [expr {max($hold_east, [$box xMax] / double($dbu))}]
}
set core_west [expr {[$core_rect xMin] / double($dbu)}]
set core_east [expr {[$core_rect xMax] / double($dbu)}]
set core_north [expr {[$core_rect yMax] / double($dbu)}]

# Constrain each group to its stretch of edge
set regions [dict create \
  tcp      [format "top:%.2f-%.2f" $core_west $datapath_east] \
  desc     [format "top:%.2f-%.2f" $datapath_east $hold_west] \
  rec      [format "bottom:%.2f-%.2f" $hold_west $hold_east] \
  ring_out [format "right:%.2f-%.2f" 0 $core_north] \
  west     [format "left:%.2f-%.2f" 0 $core_north]]
dict for {group names} $pin_groups {
  set_io_pin_constraint -region [dict get $regions $group] -pin_names [lsort -dictionary $names]
  puts "pins: [llength $names] $group pins on [dict get $regions $group]"
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0
