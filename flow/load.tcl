# Design loading

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read technology, cells and macros, then the design
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
if {![info exists ::env(INPUT_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# Apply derates
# The macros have only a typical view, so their cell delays take 10%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach master $macro_masters {
  set macro_cells [get_lib_cells -quiet */$master]
  if {[llength $macro_cells] > 0} {
    set_timing_derate -cell_delay -early 0.90 $macro_cells
    set_timing_derate -cell_delay -late 1.10 $macro_cells
  }
}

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

# Find macros by master and name pattern
proc find_macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare -nocase [$a getName] [$b getName]
}
