set level $::env(POWER_IR_LEVEL)
set run shift
set figures_file $::env(POWER_IR_FIGURES)
set lines {}
set failed 0

# Output of the body, printed as well. OpenROAD's own reports pass the
# logger, which OpenSTA's redirect does not hold.
proc capture_output {body} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $body} result]
  set text [utl::teeStringEnd]
  if {$status} {
    error $result
  }
  return $text
}

# Sign-off's feed points of one net, as points of a source file for the
# analysis. Each must lie on the net's top layer, where the analysis puts
# its sources.
proc write_sources {toml net voltage file} {
  set block [ord::get_db_block]
  set top_level 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
        set top_layer [$layer getName]
      }
    }
  }
  set points {}
  set current ""
  set handle [open $toml]
  foreach line [split [read $handle] \n] {
    if {[regexp {^sources\.(\w+) = \[} $line -> current]} {
    } elseif {[regexp {^\]} $line]} {
      set current ""
    } elseif {$current eq $net} {
      if {![regexp {^\s*\["(\w+)", ([-0-9.]+), ([-0-9.]+)\],?$} $line -> layer x y]} {
        error "$toml: unread line '$line'"
      }
      if {$layer ne $top_layer} {
        error "$toml feeds $net on $layer, the net's top layer is $top_layer"
      }
      lappend points "$x,$y,0,$voltage"
    }
  }
  close $handle
  if {[llength $points] == 0} {
    error "$toml gives no source of $net"
  }
  set handle [open $file w]
  puts $handle [join $points \n]
  close $handle
  lappend ::lines "$net fed at [llength $points] points of $toml on $top_layer"
}

proc verdict {passed text} {
  lappend ::lines "[expr {$passed ? "pass" : "FAIL"}]: $text"
  if {!$passed} {
    incr ::failed
  }
}

set status [catch {

  # inputs
  set files [list $::env(POWER_IR_ODB) $::env(POWER_IR_SPEF) $::env(POWER_IR_SDC) $::env(POWER_IR_ACTIVITY) $figures_file \
    $::env(POWER_IR_LIMITS) {*}$::env(POWER_IR_LIBS)]
  if {$::env(POWER_IR_SOURCES) ne ""} {
    lappend files $::env(POWER_IR_SOURCES)
  }
  foreach file $files {
    if {![file readable $file]} {
      error "$file is missing"
    }
  }

  # drop limit, sign-off's bar unless the level's limits tighten it
  set limit_pct 5.0
  set handle [open $::env(POWER_IR_LIMITS)]
  regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read $handle] -> limit_pct
  close $handle

  # the run's figures at the analysis corner
  set corner ""
  set run_total ""
  set tile_powers {}
  set handle [open $figures_file]
  foreach line [split [read $handle] \n] {
    regexp {^corner (\w+)$} $line -> corner
    regexp "^run $run total (\\S+) " $line -> run_total
    if {[regexp "^tile $run (\\S+) (\\S+)$" $line -> name power]} {
      dict set tile_powers $name $power
    }
  }
  close $handle
  if {$corner ne $::env(POWER_IR_CORNER) || $run_total eq "" || [dict size $tile_powers] == 0} {
    error "$figures_file has no $run run at $::env(POWER_IR_CORNER)"
  }

  # supply voltage of the corner
  set handle [open [lindex $::env(POWER_IR_LIBS) 0]]
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [read $handle] -> supply]} {
    error "[lindex $::env(POWER_IR_LIBS) 0] gives no nom_voltage"
  }
  close $handle

  read_db $::env(POWER_IR_ODB)
  set block [ord::get_db_block]
  file mkdir $::env(POWER_IR_WORK)

  # sign-off's feed points where it has them, else the block pins
  set nets {VDD VSS}
  foreach net $nets {
    set sources($net) {}
    if {$::env(POWER_IR_SOURCES) ne ""} {
      set sources($net) [list -vsrc $::env(POWER_IR_WORK)/$net.vsrc]
      write_sources $::env(POWER_IR_SOURCES) $net [expr {$net eq "VDD" ? $supply : 0.0}] $::env(POWER_IR_WORK)/$net.vsrc
    }
  }

  foreach lib $::env(POWER_IR_LIBS) {
    read_liberty $lib
  }
  set ::env(SDC_MODE) shift
  read_sdc $::env(POWER_IR_SDC)
  read_spef $::env(POWER_IR_SPEF)

  # grid resistance
  # The kit gives none for M8 and M9, and sign-off takes 0.01 there.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 0.01
  set_layer_rc -layer M9 -resistance 0.01

  # activity
  # The tile takes the activity of its instance with the highest power in
  # the run. At the top each tile instance draws its own power from the
  # run's figures, since the tiles have no Liberty view here.
  set scope power_tb/bench/dut
  if {$level eq "ec_tile"} {
    set tile [lindex [lsort -real -stride 2 -index 1 -decreasing $tile_powers] 0]
    set expected [dict get $tile_powers $tile]
    append scope /$tile
  } else {
    set expected $run_total
  }
  set messages [capture_output { read_vcd -scope $scope $::env(POWER_IR_ACTIVITY) }]
  if {![regexp {Annotated (\d+) pin activities} $messages -> annotated] || $annotated == 0} {
    error "read_vcd of $scope annotated nothing"
  }
  lappend lines "$level at $corner, activity of run $run from $scope ($annotated pins)"

  # The database escapes the brackets of the tiles' names, and the figures
  # name them as the netlist reads.
  if {$level eq "attic_ec"} {
    set tiles {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "ec_tile"} {
        dict set tiles [string map {\\ ""} [$inst getName]] [$inst getName]
      }
    }
    if {[lsort [dict keys $tiles]] ne [lsort [dict keys $tile_powers]]} {
      error "the figures name the tiles [lsort [dict keys $tile_powers]], the database [lsort [dict keys $tiles]]"
    }
    dict for {name power} $tile_powers {
      set_pdnsim_inst_power -inst [dict get $tiles $name] -power $power
    }
  }

  # static drop on each supply net
  foreach net $nets {
    set report [capture_output { analyze_power_grid -net $net {*}$sources($net) }]
    if {![regexp {Total power\s*:\s*(\S+) W} $report -> total]
        || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> drop]} {
      error "analyze_power_grid on $net gave no figures"
    }
    set drop_pct [expr {100.0 * $drop / $supply}]
    set text "$net drop at $run is [format %.2f [expr {1000.0 * $drop}]] mV, [format %.2f $drop_pct]% of $supply V, limit [format %g $limit_pct]%"
    verdict [expr {$drop_pct <= $limit_pct}] $text
    verdict [expr {abs($total - $expected) <= 0.02 * $expected}] \
      "$net carries [format %.3f [expr {1000.0 * $total}]] mW, the run's figure is [format %.3f [expr {1000.0 * $expected}]] mW (within 2%)"
  }

} message]

if {$status} {
  verdict 0 "static drop of $level at $run: $message"
}
lappend lines "ir $level at $run: [expr {$failed == 0 ? "PASS" : "FAIL"}]"
set report [open $::env(POWER_IR_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {$failed > 0}]
