# Hand-off views

set ::clock_tree_built 1
set view $::env(VIEW)
set view_dir $::env(OUT_DIR)/views
file mkdir $view_dir

# Drop the input drivers from the constraints of the timing model
# The model would otherwise count the driving cell into every arc of the clock port.
if {$view eq "timing"} {
  set sdc_text [read [set handle [open $::env(SDC_FILE)]]]
  close $handle
  set model_sdc $::env(OUT_DIR)/views_model_$::env(CORNERS).sdc
  set handle [open $model_sdc w]
  foreach line [split $sdc_text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $handle $line
    }
  }
  close $handle
  set ::env(SDC_FILE) $model_sdc
}

source [file join [file dirname [info script]] load_corners.tcl]
read_spef $out_dir/6_final.spef

# Write the abstract, netlist, functional constraints and parasitics
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(TOP).lef
  write_verilog -remove_cells [list $tap_master {*}$fill_cells] $view_dir/$::env(TOP).v
  write_sdc $view_dir/$::env(TOP)_func.sdc
  file copy -force $out_dir/6_final.spef $view_dir/$::env(TOP).spef
  puts "views: abstract, netlist, func constraints and parasitics written to $view_dir"
}

# Write the shift-mode constraints and the chain listing
# write_sdc gives every port delay as numbers against the loaded tree, so the view reads without the
# helper that the mode's source constraints take their mean clock arrival from.
if {$view eq "shift"} {
  write_sdc $view_dir/$::env(TOP)_shift.sdc
  file copy -force $report_dir/scan_chains.txt $view_dir/scan_chains.txt
  puts "views: shift constraints and chain listing written to $view_dir"
}

# Write the timing model of this session's one corner
if {$view eq "timing"} {
  set corner [lindex $corners 0]
  write_timing_model -corner $corner -library_name $::env(TOP)_$corner $view_dir/$::env(TOP)_$corner.lib
  puts "views: timing model of the $corner corner written to $view_dir"
}
