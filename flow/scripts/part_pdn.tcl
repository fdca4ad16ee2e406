# ======================================================================
# part_pdn.tcl  Partition power grid up to M6
# ======================================================================
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the block
# pins that the top's grid reaches from M7. The register files' M4 rails
# join the M5 straps that cross them.

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------
set strap_pitch $::env(PDN_STRAP_PITCH)

define_pdn_grid -name part -voltage_domains CORE -pins M6

add_pdn_stripe -grid part -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid part -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid part -layer M5 -width $::env(PDN_M5_WIDTH) \
    -spacing $::env(PDN_M5_SPACING) -pitch $strap_pitch -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid part -layer M6 -width 0.288 -spacing 0.096 \
    -pitch $strap_pitch -offset 0.513

add_pdn_connect -grid part -layers {M1 M2}
add_pdn_connect -grid part -layers {M2 M5}
add_pdn_connect -grid part -layers {M5 M6}

# ----------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------
define_pdn_grid -name register_files -voltage_domains CORE -macro -default \
    -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid register_files -layers {M4 M5}
