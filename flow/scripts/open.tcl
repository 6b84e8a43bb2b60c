set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# libraries of one corner, the slow one unless the stage names another,
# or of several corners where the stage lists them
if {![info exists corner]} {
  set corner ss
}
if {[info exists corners]} {
  define_corners {*}$corners
  foreach name $corners {
    foreach lib $::env(LIBS_[string toupper $name]) {
      read_liberty -corner $name $lib
    }
  }
} else {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty $lib
  }
}

# design
if {[file extension $stage_input] eq ".v"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $stage_input
  link_design $::env(DESIGN)
} else {
  read_db $stage_input
}
# The constraints' messages are kept for the flow checks.
utl::redirectStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
set_dont_use [get_lib_cells $::env(DONT_USE)]

# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
