set stage_input $::env(BUILD_DIR)/2_floorplan.odb
source flow/scripts/open.tcl

# supplies, the tiles' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails run in the strips and channels and rise on M5 straps there. M6 and
# M7 straps cross the whole die and join the tiles' M5 pins, and the M8 and
# M9 mesh above them is fed from the bumps.
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# The M5 pitch is half the M6 pitch: the rows along the keep-out's edges have
# straps on one side only, and at 5.4 um their VSS rail dropped 2.7%.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# ASAP7 via spacing: the stock cut pitch of V6 and V8 arrays breaks the
# deck's spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
define_pdn_grid -name tiles -macro -cells ec_tile -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid tiles -layers {M5 M6}
pdngen

write_db $::env(BUILD_DIR)/3_pdn.odb
