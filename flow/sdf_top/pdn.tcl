# ======================================================================
# pdn.tcl  Power grid of sdf_top, M1 to M9
# ======================================================================

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------
# The rails reach M7 through stacked vias, since the strips are too short
# for M5 and M6 straps. M8 and M9 carry power only, and the M9 straps are
# the block's supply pins, which the chip's M9 grid joins.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6  -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6  -pitch 21.6 -offset 6.0

# Cut pitches keep the via arrays inside the deck's spacing rules. In
# the rails' stacks to M7 the stock V6 arrays stand 66 nm apart, against
# the deck's 45 nm spacing between cuts.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------
# Each copy's M6 straps are joined from the top's M7 straps above them.
# The halo is zero in y: with one row of halo, the rails of the rows next
# to each partition got no stack to M7 and drew their current along
# 90 um of M1 and M2 from the channels (11% drop in an estimate on the
# placed top, 1.1% with the stacks).
define_pdn_grid -name partition -macro -cells sdf_part -voltage_domains CORE \
    -halo {1.0 0 1.0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.08 0.08}
