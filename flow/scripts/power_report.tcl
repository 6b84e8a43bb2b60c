suppress_msg 1212
set corner $::env(POWER_CORNER)
set views $::env(POWER_VIEWS)
set scope power_tb/bench/dut

proc capture {body} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $body} result]
  set text [sta::redirect_string_end]
  if {$status} {
    error $result
  }
  return $text
}

# Total power in watts of the design, or of the one instance given.
proc power_of {args} {
  set text [capture { report_power {*}$args -digits 6 }]
  foreach line [split $text \n] {
    if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total]
        || ($args ne "" && [regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+\S+$} $line -> total]
            && [string is double -strict $total])} {
      return $total
    }
  }
  error "report_power $args gave no figure: $text"
}

set status [catch {

  # inputs
  set tile_netlist $views/ec_tile.v
  set top_netlist $views/attic_ec.v
  set files [list $tile_netlist $top_netlist $::env(POWER_TILE_SPEF) $::env(POWER_TOP_SPEF) $::env(POWER_SDC) {*}$::env(POWER_LIBS)]
  foreach run $::env(POWER_RUNS) {
    lappend files $::env(POWER_ACTIVITY)/$run.vcd
  }
  foreach file $files {
    if {![file readable $file]} {
      error "$file is missing"
    }
  }
  foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
  }

  # netlists
  # The linker only warns about a missing module, so any warning stops the run.
  set link_messages [capture {
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design attic_ec
  }]
  puts -nonewline $link_messages
  if {[regexp -line {^Warning.*} $link_messages first]} {
    error "the netlists did not link cleanly: $first"
  }
  set tiles [get_cells -filter "ref_name == ec_tile" *]
  if {[llength $tiles] != 16} {
    error "[llength $tiles] tiles linked, expected 16"
  }
  set cells [get_cells -hierarchical -filter "ref_name != ec_tile" *]
  set driver_count [llength [get_pins -of_objects $cells -filter "direction == output"]]
  puts "[llength $cells] cells, $driver_count output pins"

  # constraints, then parasitics
  if {$::env(POWER_ROUTED)} {
    set ::clock_tree_built 1
  }
  set ::env(SDC_MODE) func
  read_sdc $::env(POWER_SDC)
  read_spef $::env(POWER_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
  }

  # Drivers that reach no load, such as the tree's dummy loads, have no net
  # to annotate and are left out of the count.
  set annotation [capture { report_parasitic_annotation -report_unannotated }]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "the parasitic annotation report has no driver counts"
  }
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
      error "the parasitic annotation report names $name, which is neither a pin nor a port"
    }
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] <= $others} {
      incr unconnected
    } else {
      incr unannotated
      if {$unannotated <= 10} {
        puts "no parasitics: $name"
      }
    }
  }
  if {$unannotated + $unconnected != $listed + $partial} {
    error "the parasitic annotation report lists [expr {$unannotated + $unconnected}] drivers of $listed and $partial counted"
  }
  puts "drivers without parasitics: $unannotated, unconnected drivers: $unconnected"

  # each run
  # Every run's trace holds the same nets, so each read replaces all the
  # activities of the run before.
  set figures [open $::env(POWER_FIGURES) w]
  puts $figures "corner $corner"
  puts $figures "level ec_tile database $::env(POWER_TILE_ODB) parasitics $::env(POWER_TILE_SPEF)"
  puts $figures "level attic_ec database $::env(POWER_TOP_ODB) parasitics $::env(POWER_TOP_SPEF)"
  puts $figures "parasitics unannotated $unannotated"
  foreach run $::env(POWER_RUNS) {
    # Each run is analysed under its mode's constraints, since the case
    # analysis on scan_en and the clock periods change the power read from
    # the same activity (a tile's shift power read 7% higher under func's).
    set mode [expr {$run eq "shift" ? "shift" : "func"}]
    if {$mode ne $::env(SDC_MODE)} {
      set ::env(SDC_MODE) $mode
      read_sdc $::env(POWER_SDC)
    }
    set vcd_messages [capture { read_vcd -scope $scope $::env(POWER_ACTIVITY)/$run.vcd }]
    puts -nonewline $vcd_messages
    if {![regexp {Annotated (\d+) pin activities} $vcd_messages -> annotated]} {
      error "read_vcd of run $run annotated nothing"
    }
    set design [power_of]
    set tile_sum 0.0
    set tile_lines {}
    foreach tile $tiles {
      set tile_power [power_of -instances $tile]
      set tile_sum [expr {$tile_sum + $tile_power}]
      lappend tile_lines "tile $run [get_full_name $tile] $tile_power"
    }
    puts $figures "run $run total $design tiles $tile_sum top [expr {$design - $tile_sum}] annotated $annotated drivers $driver_count"
    puts $figures [join $tile_lines \n]
    puts "power $corner $run: total $design W, tiles $tile_sum W, annotated $annotated of $driver_count output pins"
  }
  close $figures

} message]

if {$status} {
  puts "ERROR: power at $corner: $message"
  exit 1
}
