# =============================================================================
# pdn.tcl : sse_slice power grid
# =============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------- core grid
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the slice's supply
# pins, which the top joins from M7 and above.
#
# The M5 straps stand 2.7 um apart. At 5.4 um a clock leaf buffer at the end
# of a rail stub beside a bank was fed over 3.5 um of rail and dropped 0.55%
# (VDD) and 0.61% (VSS), against the slice's limit of 0.4%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -------------------------------------------------------------- bank grid
# The SRAM supply runs in M4 bars across the macro. Denser M5 straps over
# each bank join every bar pair to the M6 straps above.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
