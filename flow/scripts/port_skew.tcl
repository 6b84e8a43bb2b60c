# The port budgets count from the mean clock arrival at the port registers,
# and sign-off holds each of them near that mean. The tree builder balances
# the whole clock, so registers in the edge strips nearest the root come
# early. Each early group on a leaf net gets one more clock buffer ahead of
# it in every round, until all lie within PORT_SKEW_TOLERANCE_PS of the mean.
proc port_register_clock_pins {} {
  set pins {}
  set inputs [get_ports $::env(PORT_SKEW_INPUTS)]
  set outputs [get_ports $::env(PORT_SKEW_OUTPUTS)]
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [get_property $path endpoint]]
    if {[regexp {^(.*)/D$} $name -> inst]} {
      dict set pins $inst/CLK 1
    }
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [get_property $path startpoint]]
    if {[regexp {/CLK$} $name]} {
      dict set pins $name 1
    }
  }
  return [dict keys $pins]
}

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set port_pins [port_register_clock_pins]
set tolerance $::env(PORT_SKEW_TOLERANCE_PS)
set inserted 0
for {set round 1} {$round <= 12} {incr round} {
  estimate_parasitics -placement
  set total 0.0
  foreach pin $port_pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  set mean [expr {$total / [llength $port_pins]}]

  # early registers, by the net that clocks them
  set early {}
  foreach pin $port_pins {
    if {[clock_arrival $pin] < $mean - $tolerance} {
      dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
  }
  puts "port skew round $round: [llength $port_pins] port registers, mean [format %.1f $mean] ps, [dict size $early] early groups"
  if {[dict size $early] == 0} {
    break
  }
  foreach net [dict keys $early] {
    incr inserted
    insert_buffer -buffer_cell $::env(PORT_SKEW_BUFFER) -net [get_nets $net] \
      -load_pins [get_pins [dict get $early $net]] \
      -buffer_name port_skew_buffer_$inserted -net_name port_skew_net_$inserted
  }
}
puts "port skew: $inserted clock buffers inserted"
