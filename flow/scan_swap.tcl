# Scan flop swap

# Find or make the scan enable net
set scan_enable_port [$block findBTerm scan_en]
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# Swap each plain flop for its scan twin
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
    continue
  }
  set name [$inst getName]
  set reason ""
  foreach {pattern why} $scan_exclude_rules {
    if {[regexp $pattern $name]} {
      set reason $why
      break
    }
  }
  if {$reason eq "" && ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    set reason "no scan twin for $master_name"
  }
  if {$reason ne ""} {
    lappend kept [list $name $master_name $reason]
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    lappend kept [list $name $master_name "SDFHx${drive}_ASAP7_75t_$flavour missing"]
    continue
  }
  # Rebuild the flop as its twin, since the pin sets differ
  # Exceptions on the old pins drop out of this session only; the next stage reads the constraints afresh.
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}

# List the flops that stay plain
set listing [open $report_dir/scan_nonscan.txt w]
puts $listing "# instance master reason"
foreach entry $kept {
  puts $listing [join $entry "\t"]
}
close $listing
puts "scan_swap: $swapped flops swapped, [llength $kept] kept plain (reports/scan_nonscan.txt)"
