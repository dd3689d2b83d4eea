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
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# The default M6-M7 via array breaks the cut spacing rule, so space the cuts out.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macro grids join the M4 supply pins to the M5 straps
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen
