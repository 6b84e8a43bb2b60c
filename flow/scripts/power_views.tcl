source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set odb_file $::env(POWER_ODB)
if {![file readable $odb_file]} {
  puts "ERROR: database $odb_file is missing"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]

# estimated parasitics, for a database that is only placed
if {$::env(POWER_SPEF) ne ""} {
  foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
  }
  read_sdc $::env(POWER_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(POWER_SPEF)
}

# Taps and fillers have no Liberty view, so they leave both netlists.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(POWER_NETLIST)

# simulation netlist
# Each net that a cell drives takes the name of its driver pin, so that the
# trace names the pins that read_vcd annotates. Nets on ports keep their
# names, and their drivers get their activity by propagation.
set renamed 0
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 0 || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $net rename "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr renamed
      break
    }
  }
}
puts "nets named after their driver pins: $renamed"
set sim_file $::env(POWER_SIM_NETLIST)
write_verilog -remove_cells $physical $sim_file.tmp

# The kit's behavioral models exist for RVT alone, and the three flavors of a
# cell share one function. Scan flops take the harness's own model
# (tb/power/power_scan_flop.v).
set handle [open $sim_file.tmp]
set text [read $handle]
close $handle
regsub -all {(_ASAP7_75t)_(L|SL)\M} $text {\1_R} text
regsub -all -line {^(\s*)SDFHx\d+_ASAP7_75t_R } $text {\1power_scan_flop } text
set handle [open $sim_file w]
puts -nonewline $handle $text
close $handle
file delete $sim_file.tmp
