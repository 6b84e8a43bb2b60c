suppress_msg 1212
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set started [clock seconds]
file mkdir $reports

proc say {line} {
  puts "flat_timing $::mode $::corner: $line"
}

# Output of the body as a string. OpenSTA's own with_output_to_variable runs
# the body in its own scope and drops its errors.
proc capture {body} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $body} result]
  set text [sta::redirect_string_end]
  if {$status} {
    error $result
  }
  return $text
}

proc slack_text {slack} {
  if {$slack eq ""} {
    return "no path"
  }
  return [format %.1f $slack]
}

# the tile that holds a pin, or top
proc owner {name} {
  set prefix [string range $name 0 [expr {[string first / $name] - 1}]]
  if {[dict exists $::tile_registers $prefix]} {
    return $prefix
  }
  return top
}

# The tiles' files go after the top's each time, since the top's file alone
# cuts the nets that cross into a tile.
proc read_parasitics {top_spef tile_spef tile_names} {
  read_spef $top_spef
  foreach name $tile_names {
    read_spef -path $name $tile_spef
  }
}

proc path_text {path_end} {
  set path [$path_end path]
  return "[get_full_name [[$path start_path] pin]] -> [get_full_name [$path_end pin]]"
}

proc report_worst {file path_end} {
  sta::redirect_file_append_begin $file
  sta::report_path_ends [list $path_end]
  sta::redirect_file_end
}

set status [catch {

  # inputs
  set tile_out $::env(FLAT_TILE_OUT)
  set top_out $::env(FLAT_TOP_OUT)
  set tile_netlist $tile_out/layout/final.v
  set top_netlist $top_out/layout/final.v
  set tile_spef $tile_out/parasitics/$corner.spef
  set top_spef $top_out/parasitics/$corner.spef
  foreach file [list $tile_netlist $top_netlist $tile_spef $top_spef $::env(FLAT_SDC) {*}$::env(FLAT_LIBS)] {
    if {![file readable $file]} {
      error "$file cannot be read"
    }
  }
  say "tile $tile_netlist, $tile_spef"
  say "top $top_netlist, $top_spef"

  # kit libraries of this corner alone, never the tile's own view
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }

  # netlists
  # A missing module or cell is only a warning to the linker, which then
  # leaves a black box or drops the instance, so any warning stops the run.
  set link_messages [capture {
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design $::env(FLAT_TOP)
  }]
  puts -nonewline $link_messages
  if {[regexp -line {^Warning.*} $link_messages first]} {
    error "the netlists did not link cleanly: $first"
  }
  set tiles [get_cells -quiet -filter "ref_name == $::env(FLAT_TILE_CELL)" *]
  if {[llength $tiles] != $::env(FLAT_TILES)} {
    error "[llength $tiles] instances of $::env(FLAT_TILE_CELL), expected $::env(FLAT_TILES)"
  }
  foreach tile $tiles {
    if {![get_property $tile is_hierarchical]} {
      error "[get_full_name $tile] is linked as a cell, not as its netlist"
    }
  }
  say "[llength $tiles] tiles linked, [llength [get_cells -hierarchical *]] cells in all"

  # registers by owner
  set tile_names [lmap tile $tiles { get_full_name $tile }]
  foreach name $tile_names {
    dict set tile_registers $name 0
  }
  set top_registers 0
  foreach register [all_registers -cells] {
    set owner [owner [get_full_name $register]]
    if {$owner eq "top"} {
      incr top_registers
    } else {
      dict incr tile_registers $owner
    }
  }
  say "$top_registers top registers, [tcl::mathop::+ {*}[dict values $tile_registers]] tile registers"

  # parasitics
  # The networks are kept whole, since a network reduced as it is read
  # loses the part beyond a tile's pin.
  read_parasitics $top_spef $tile_spef $tile_names

  # constraints of the top, with the clock tree built
  set ::clock_tree_built 1
  set ::env(SDC_MODE) $mode
  read_sdc $::env(FLAT_SDC)

  # checks as at sign-off, clock gating included
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # Once the SDC has asked for an arrival, a load that it sets later reaches
  # the timer only with parasitics read again.
  read_parasitics $top_spef $tile_spef $tile_names

  # annotation
  # Drivers that reach no net, such as the tree's dummy loads, have nothing
  # to annotate and are left out of the count.
  set annotation [capture { report_parasitic_annotation -report_unannotated }]
  set annotation_file [open $reports/annotation.rpt w]
  puts -nonewline $annotation_file $annotation
  close $annotation_file
  set unannotated 0
  set unconnected 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      set others 1
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
      set others 0
    } else {
      error "the annotation report names $name, which is neither a pin nor a port"
    }
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] <= $others} {
      incr unconnected
    } else {
      incr unannotated
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "the annotation report has no driver counts"
  }
  if {$listed + $partial != $unannotated + $unconnected} {
    error "the annotation report lists [expr {$unannotated + $unconnected}] drivers of $listed and $partial counted"
  }
  say "nets without parasitics: $unannotated (limit $::env(FLAT_UNANNOTATED_MAX)), unconnected drivers: $unconnected"

  # constraint checks
  set setup_messages [capture { check_setup -verbose }]
  set check_file [open $reports/check_setup.rpt w]
  puts -nonewline $check_file $setup_messages
  close $check_file
  set setup_problems [llength [regexp -all -inline -line {^\S.*$} $setup_messages]]

  # clock arrival
  # The SDC's port budgets count from the mean arrival over all registers.
  # Flat, that mean includes the tiles' registers, while the top's sign-off
  # counts its own registers alone, so both means are shown.
  dict for {clock pins} [::clock_arrival::latencies] {
    set all {}
    set own {}
    dict for {pin corners} $pins {
      set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
      lappend all $time
      if {[owner [get_full_name $pin]] eq "top"} {
        lappend own $time
      }
    }
    set mean_all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set mean_own [expr {[llength $own] ? [tcl::mathop::+ {*}$own] / [llength $own] : 0}]
    say [format "%s mean register arrival %.1f ps over %d registers, %.1f ps over the top's %d" $clock $mean_all [llength $all] $mean_own [llength $own]]
  }

  # whole design
  set paths $::env(FLAT_PATHS)
  set setup_wns [sta::worst_slack -max]
  set hold_wns [sta::worst_slack -min]
  set setup_tns [sta::total_negative_slack -max]
  set hold_tns [sta::total_negative_slack -min]
  report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} > $reports/setup.rpt
  report_checks -path_delay min -group_path_count $paths -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} > $reports/hold.rpt

  # worst path to every endpoint, by where it starts and ends
  # Each endpoint counts once, with its worst path, so that one endpoint of a
  # tile that is reached both from the top and from inside its tile shows in
  # the worse class alone. Paths from or to a port form a class of their own,
  # since their budgets count from the mean arrival shown above. A search
  # frees the paths of the one before, so each side is reported before the
  # next is searched.
  set classes {"ports" "top to top" "top to tile" "tile to top" "tile to tile" "inside tile"}
  close [open $reports/classes.rpt w]
  foreach side {max min} check {setup hold} {
    foreach class $classes {
      set worst($class) ""
      set endpoints($check,$class) 0
      set failing($check,$class) 0
    }
    # every failing endpoint outside the ports, with its class, for repair
    set failing_file [open $reports/failing_$check.rpt w]
    puts $failing_file [format "%-12s %9s  %s" class slack_ps path]
    foreach name $tile_names {
      set inside($check,$name) ""
    }
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set start [[[$path_end path] start_path] pin]
      set from [owner [get_full_name $start]]
      set to [owner [get_full_name [$path_end pin]]]
      if {[$start is_top_level_port] || [[$path_end pin] is_top_level_port]} {
        set class "ports"
      } elseif {$from eq "top"} {
        set class [expr {$to eq "top" ? "top to top" : "top to tile"}]
      } elseif {$to eq "top"} {
        set class "tile to top"
      } elseif {$from ne $to} {
        set class "tile to tile"
      } else {
        set class "inside tile"
      }
      set slack [sta::time_sta_ui [$path_end slack]]
      incr endpoints($check,$class)
      if {$slack < 0} {
        incr failing($check,$class)
        if {$class ne "ports"} {
          puts $failing_file [format "%-12s %9.2f  %s" $class $slack [path_text $path_end]]
        }
      }
      if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
        set worst($class) [list $slack $path_end]
      }
      if {$class eq "inside tile" && ($inside($check,$to) eq "" || $slack < $inside($check,$to))} {
        set inside($check,$to) $slack
      }
    }
    close $failing_file
    foreach class $classes {
      set slack_of($check,$class) ""
      if {$worst($class) ne ""} {
        lassign $worst($class) slack path_end
        set slack_of($check,$class) $slack
        set path_of($check,$class) [path_text $path_end]
        report_worst $reports/classes.rpt $path_end
      }
    }
  }

  # classes
  foreach class $classes {
    set line [format %-12s $class]
    foreach check {setup hold} {
      append line [format " %s %6d endpoints, %d failing, worst %8s" $check $endpoints($check,$class) $failing($check,$class) [slack_text $slack_of($check,$class)]]
      if {$slack_of($check,$class) ne ""} {
        append line " ($path_of($check,$class))"
      }
    }
    say $line
  }

  # inside each tile
  set tiles_file [open $reports/tiles.rpt w]
  puts $tiles_file [format "%-24s %10s %10s" tile setup hold]
  foreach name $tile_names {
    puts $tiles_file [format "%-24s %10s %10s" $name [slack_text $inside(setup,$name)] [slack_text $inside(hold,$name)]]
  }
  close $tiles_file

  # slew against the cells' own limits
  # Sign-off judges each level alone, and the tile's timing view gives its
  # pins no limit, so a top net that reaches a tile's cells is judged here.
  set slew_text [capture {report_check_types -max_slew -violators}]
  set slew_file [open $reports/slew.rpt w]
  puts -nonewline $slew_file $slew_text
  close $slew_file
  set slew_count [sta::max_slew_violation_count]
  set slew_rows 0
  set slew_in_tiles 0
  set slew_worst ""
  foreach line [split $slew_text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin slew]} {
      incr slew_rows
      if {[owner $pin] ne "top"} {
        incr slew_in_tiles
      }
      if {$slew_worst eq ""} {
        set slew_worst "$slew ps at $pin"
      }
    }
  }
  if {$slew_count} {
    say [format "max slew %d pins over their limit, %d of them inside the tiles, worst %s (slack %.1f ps)" \
      $slew_count $slew_in_tiles $slew_worst [sta::max_slew_check_slack]]
  } else {
    say "max slew 0 pins over their limit"
  }

  # verdict
  set failures {}
  foreach check {setup hold} wns [list $setup_wns $hold_wns] {
    set failed {}
    foreach class $classes {
      if {$slack_of($check,$class) ne "" && $slack_of($check,$class) < 0} {
        lappend failed $class
      }
    }
    if {$wns < 0 || [llength $failed]} {
      lappend failures "$check in [join $failed {, }]"
    }
  }
  if {$slew_count} {
    lappend failures "slew"
  }
  if {$slew_rows != $slew_count} {
    lappend failures "slew report: $slew_rows rows read of $slew_count"
  }
  if {$unannotated > $::env(FLAT_UNANNOTATED_MAX)} {
    lappend failures "parasitics"
  }
  if {$setup_problems} {
    lappend failures "check_setup"
  }
  set verdict [expr {[llength $failures] ? "FAIL ([join $failures {; }])" : "PASS"}]
  set summary [format "setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps, %d nets without parasitics, %d check_setup lines, %d s: %s" \
    $setup_wns $setup_tns $hold_wns $hold_tns $unannotated $setup_problems [expr {[clock seconds] - $started}] $verdict]

} message]

if {$status} {
  set summary "cannot be timed: $message: FAIL"
}
say $summary
set summary_file [open $reports/summary.txt w]
puts $summary_file "$mode $corner: $summary"
close $summary_file
exit [string match *FAIL* $summary]
