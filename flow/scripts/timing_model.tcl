# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output. The constraints are read without drivers, which
# write_timing_model would otherwise count into every arc.
set corner $::env(CORNER)
set ::env(SDC_DRIVERS) 0
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/10_final.odb
source flow/scripts/open.tcl
read_spef $::env(BUILD_DIR)/$::env(DESIGN).spef

# scan_en is left free, so that the view keeps its arcs for shift mode
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $::env(BUILD_DIR)/$::env(DESIGN)_$corner.lib

# pin limits
# The view carries the tile's own limits on its pins, so that the top's
# repair and sign-off judge the nets into and out of the tile. An input's
# transition limit is its loads' limit less the slew that the tile's wire
# adds, and an output's capacitance limit is its driver's less the tile's
# own load. Both come from the check report with every pin pushed over.
set probe_slew 400.0
set probe_load 100.0
set_input_transition $probe_slew [all_inputs]
set_load $probe_load [all_outputs]
close [file tempfile checks_file timing_model_checks.rpt]
report_check_types -max_slew -max_capacitance -violators > $checks_file
set handle [open $checks_file]
set checks [split [read $handle] "\n"]
close $handle
file delete $checks_file

set block [ord::get_db_block]
proc port_of {pin_name} {
  set pin_name [string map {\\ {}} $pin_name]
  set inst [$::block findInst [file dirname $pin_name]]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm [file tail $pin_name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set bterms [[$iterm getNet] getBTerms]
  if {[llength $bterms] != 1} {
    return ""
  }
  return [[lindex $bterms 0] getName]
}

set section ""
set transition_limits {}
set capacitance_limits {}
foreach line $checks {
  if {$line eq "max slew"} {
    set section slew
  } elseif {$line eq "max capacitance"} {
    set section capacitance
  } elseif {[regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin_name slack]} {
    set port [port_of $pin_name]
    if {$port eq ""} continue
    if {$section eq "slew" && [get_property [get_ports $port] direction] eq "input"} {
      set limit [expr {$probe_slew + $slack}]
      if {![dict exists $transition_limits $port] || $limit < [dict get $transition_limits $port]} {
        dict set transition_limits $port $limit
      }
    } elseif {$section eq "capacitance" && [get_property [get_ports $port] direction] eq "output"} {
      dict set capacitance_limits $port [expr {$probe_load + $slack}]
    }
  }
}

# every signal pin with a load or a driver inside needs its limit
set missing {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {VDD VSS}} continue
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0} continue
  if {![dict exists $transition_limits $name] && ![dict exists $capacitance_limits $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts "Error: no limit found for [llength $missing] tile pins: [lrange $missing 0 4]"
  exit 1
}

set view $::env(BUILD_DIR)/$::env(DESIGN)_$corner.lib
set handle [open $view]
set lines [split [read -nonewline $handle] "\n"]
close $handle
set patched {}
set pin ""
foreach line $lines {
  lappend patched $line
  if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} continue
  if {$pin ne "" && [regexp {^(\s*)direction : (input|output);} $line -> indent direction]} {
    if {$direction eq "input" && [dict exists $transition_limits $pin]} {
      lappend patched [format "%smax_transition : %.2f;" $indent [dict get $transition_limits $pin]]
    } elseif {$direction eq "output" && [dict exists $capacitance_limits $pin]} {
      lappend patched [format "%smax_capacitance : %.2f;" $indent [dict get $capacitance_limits $pin]]
    }
    set pin ""
  }
}
set handle [open $view w]
puts $handle [join $patched "\n"]
close $handle
puts "pin limits: [dict size $transition_limits] input transition limits, [dict size $capacitance_limits] output capacitance limits"
