yosys -import
package require json

set design $::env(DESIGN)
set out $::env(BUILD_DIR)
set description [json::json2dict [read [open designs/$design.json]]]

# kit cells
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -lib $lib
}

# rtl
foreach file [dict get $description files] {
  read_verilog -defer $file
}
# A trial length of the FIR head, for the cell counts of the TAPS choice only;
# the build itself always takes the RTL's default.
set trial {}
if {[info exists ::env(TRIAL_TAPS)]} {
  set trial [list -chparam TAPS $::env(TRIAL_TAPS)]
}
hierarchy -check -top $design {*}$trial

# Hardened blocks stand as black boxes with their RTL ports.
foreach macro [dict get $description macros] {
  blackbox $macro
}
hierarchy -check -top $design

# generic synthesis
# The Kogge-Stone carry map replaces the ripple carry of every adder and
# comparator, and no full-adder map is used: both were needed at 800 MHz.
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# register names
# Splitting the nets first gives each flop the name of its own bit.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flops
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt

# logic
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.898"
close $file
set libs {}
foreach lib $::env(SYNTH_LIBS) {
  lappend libs -liberty $lib
}
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$libs {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)

# clean up
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert
tee -o $out/reports/synth_stat.txt stat {*}$libs

write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
