add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# M7 straps are the block's supply pins. M6 crosses the whole die and carries
# the lanes' current as well as the top's own. Its pitch of 5.4 um gives each
# lane's M5 pins twice the crossings of 10.8 um, which with each lane's
# current drawn at its own pins took the top's drop from 1.16% to 0.63%.
# The offset keeps the pairs 2 um clear of the lanes' north pins, which the
# router could not reach under a pair at 319.6 um and shorted on M5.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 3.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default cut pitch on V6 leaves 34 nm between cuts, under the 45 nm
# that the kit's rule deck asks for
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# lanes: their M5 supply pins under the M6 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells {^pic_lane$} -halo 0
add_pdn_connect -grid lanes -layers {M5 M6}

# SRAMs: their M4 supply pins under the M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {^fakeram} \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid srams -layers {M4 M5}
