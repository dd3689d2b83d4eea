# Design loading at two corners

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read the database, then each corner's Liberty
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
read_db $::env(INPUT_DB)
foreach corner $corners {
  foreach lib [concat [set ${corner}_libs] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl

# Database handles and report folder
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::out_dir/$name.odb
  write_def $::out_dir/$name.def
  puts "stage $name written to $::out_dir"
}

# Count the markers of a router check report
proc count_markers {path} {
  set handle [open $path]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
