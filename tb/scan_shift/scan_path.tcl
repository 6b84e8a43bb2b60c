yosys -import

# cell ports from the kit's Liberty files
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] {
      read_liberty -lib $lib
    }
  }
}

# Every scan flop's D is already tied low, so the logic that fed only D
# pins has no load left and is removed.
read_verilog $::env(SCAN_PATH_INPUT)
hierarchy -top ec_tile
opt_clean -purge
stat
write_verilog -noattr $::env(SCAN_PATH_OUTPUT)
