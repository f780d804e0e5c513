# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, pins on M6 for the top's grid. The
# M5 straps stand 4.32 um apart, because the thin rails carry the current of
# the clock buffers to them, and at 5.4 um the drop there came to 0.53% of
# the specification's 0.6%.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
