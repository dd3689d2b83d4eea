# Macro placement

# Find macros by master and name
set macro_groups {
  context  fakeram_256x128    {ctx_bank[0-9]+_(lo|hi)}
  pending  fakeram_256x64     {pend_bank[0-9]+}
  hold     fakeram_256x128    {hold_row[0-9]+_col[0-9]+}
  fifo     fakeregfile_128x64 {u_fifo[./\\]+u_ram[0-9]+}
}
set macro_list {}
set macro_count 0
foreach {group master pattern} $macro_groups {
  foreach inst [find_macros $master $pattern] {
    set master_db [$inst getMaster]
    lappend macro_list [format {{"group": "%s", "name": "%s", "master": "%s", "width": %.4f, "height": %.4f}} \
      $group [string map {\\ \\\\} [$inst getName]] $master \
      [expr {[$master_db getWidth] / double($dbu)}] [expr {[$master_db getHeight] / double($dbu)}]]
    incr macro_count
  }
}
set all_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr all_macros }
}
if {$macro_count != $all_macros} {
  error "macros: $macro_count of $all_macros macros match a group"
}

# Write the macro list for the arrangement
set core_rect [$block getCoreArea]
set plan_input $out_dir/macro_plan.json
set plan_file [open $plan_input w]
puts $plan_file "{"
puts $plan_file [format {"core": [%.4f, %.4f, %.4f, %.4f],} \
  [expr {[$core_rect xMin] / double($dbu)}] [expr {[$core_rect yMin] / double($dbu)}] \
  [expr {[$core_rect xMax] / double($dbu)}] [expr {[$core_rect yMax] / double($dbu)}]]
puts $plan_file [format {"channel": %.4f, "halo_x": %.4f, "halo_y": %.4f, "regfile_gap": %.4f, "macro_gap": %.4f, "site_width": 0.054, "row_height": 0.27,} \
  $channel_width $macro_halo_x $macro_halo $regfile_gap $macro_gap]
puts $plan_file "\"macros\": \[[join $macro_list {, }]\]"
puts $plan_file "}"
close $plan_file

# Arrange the row and the FIFO columns
set plan_tcl $out_dir/macro_plan.tcl
exec python3 [file join [file dirname [info script]] macro_place.py] $plan_input $plan_tcl >@ stdout 2>@ stderr
source $plan_tcl

# Fix the macros in place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
