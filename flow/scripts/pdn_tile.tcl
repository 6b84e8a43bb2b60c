set stage_input $::env(BUILD_DIR)/2_floorplan.odb
source flow/scripts/open.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M1 and M2 rails, and M5 straps that are the tile's supply pins
define_pdn_grid -name tile -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width $::env(PDN_STRAP_WIDTH_UM) \
  -spacing $::env(PDN_STRAP_SPACING_UM) -pitch $::env(PDN_STRAP_PITCH_UM) \
  -offset $::env(PDN_STRAP_OFFSET_UM)
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

write_db $::env(BUILD_DIR)/3_pdn.odb
