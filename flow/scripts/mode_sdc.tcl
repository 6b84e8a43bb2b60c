# The constraints are read again on the extracted wires, as at the final
# stage, since the port budgets count from the register nearest the mean
# clock arrival when they are read.
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/10_final.odb
source flow/scripts/open.tcl
read_spef $::env(BUILD_DIR)/$::env(DESIGN).spef
read_sdc $::env(SDC)

write_sdc -no_timestamp $::env(MODE_SDC)
