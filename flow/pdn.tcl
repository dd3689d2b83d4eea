# Power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell mesh up to the block pins on M7
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# Widen M6 and M7 and halve the M7 pitch, because 0.288 um straps at 21.6 um left cells up to 21 mV below the supply.
add_pdn_stripe -grid core_grid -layer M6 -width 0.576 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.576 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# The default M6-M7 via array breaks the cut spacing rule, so space the cuts out.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# Strap the register files densely on M5
# The IR analysis draws each macro's current at its centre, and with one 0.12 um strap every 5.4 um the few cuts
# there dropped 20 to 40 mV inside a register file.
# Its halo is half the rows' cut distance, so that the core straps still reach the rails of the rows beside it.
define_pdn_grid -name regfile_grid -voltage_domains CORE -macro -cells [lsearch -all -inline $macro_masters fakeregfile*] \
  -orient {R0 MY} -halo [lrepeat 4 [expr {$macro_halo / 2.0}]]
add_pdn_stripe -grid regfile_grid -layer M5 -width 0.216 -spacing 0.096 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfile_grid -layers {M4 M5}
add_pdn_connect -grid regfile_grid -layers {M5 M6}

# Join the SRAMs' M4 supply pins to the M5 straps
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells [lsearch -all -inline -not $macro_masters fakeregfile*] \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen
