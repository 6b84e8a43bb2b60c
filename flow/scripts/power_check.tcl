set runs $::env(POWER_RUNS)
set limits [dict create partial $::env(POWER_PARTIAL_MAX) idle $::env(POWER_IDLE_MAX)]
set ir_corner $::env(POWER_IR_CORNER)
set lines {}
set failed 0
set ir_weighed 0

proc fail {what} {
  lappend ::lines "FAIL: $what"
  incr ::failed
}

proc milliwatts {watts} {
  return [format %.3f [expr {$watts * 1000.0}]]
}

foreach run {workload partial idle shift} {
  if {$run ni $runs} {
    fail "the runs ($runs) leave out $run"
  }
}

foreach file $::env(POWER_FIGURES) {
  if {![file readable $file]} {
    fail "figures file $file is missing"
    continue
  }

  # figures of one corner
  set corner ""
  set totals {}
  set highest_tile {}
  set sources {}
  set counts {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} {
      continue
    }
    if {[regexp {^corner (\w+)$} $line -> corner]} {
    } elseif {[regexp {^level (\w+) database (\S+) parasitics (\S+)$} $line -> level database parasitics]} {
      lappend sources "$level $database with $parasitics"
    } elseif {[regexp {^parasitics unannotated (\d+)$} $line -> unannotated]} {
      if {$unannotated > $::env(POWER_UNANNOTATED_MAX)} {
        fail "$file: $unannotated drivers without parasitics, limit $::env(POWER_UNANNOTATED_MAX)"
      }
    } elseif {[regexp {^run (\w+) total (\S+) tiles (\S+) top (\S+) annotated (\d+) drivers (\d+)$} $line -> run total tiles top annotated drivers]} {
      dict set totals $run [list $total $tiles $top]
      lappend counts $annotated
      # Only the drivers of the tiles' output ports are left to propagation.
      if {$annotated < 0.99 * $drivers} {
        fail "$file: run $run annotates $annotated of $drivers output pins"
      }
    } elseif {[regexp {^tile (\w+) \S+ (\S+)$} $line -> run power] && [string is double -strict $power]} {
      if {![dict exists $highest_tile $run] || $power > [dict get $highest_tile $run]} {
        dict set highest_tile $run $power
      }
    } else {
      fail "$file: unread line '$line'"
    }
  }
  close $handle
  if {$corner eq ""} {
    fail "$file names no corner"
    continue
  }

  if {[llength [lsort -unique $counts]] > 1} {
    fail "$corner: the runs annotate different numbers of pins ($counts)"
  }

  # ratios to the full load
  lappend lines "" "$corner corner, [join $sources {, }]"
  lappend lines [format "%-10s %12s %12s %12s %12s" run "tiles (mW)" "top (mW)" "total (mW)" "of workload"]
  set verdicts {}
  if {![dict exists $totals workload]} {
    fail "$corner: no workload run"
    continue
  }
  set full [lindex [dict get $totals workload] 0]
  foreach run $runs {
    if {![dict exists $totals $run]} {
      fail "$corner: no $run run"
      continue
    }
    lassign [dict get $totals $run] total tiles top
    set ratio [expr {$total / $full}]
    lappend lines [format "%-10s %12s %12s %12s %11.1f%%" $run [milliwatts $tiles] [milliwatts $top] [milliwatts $total] [expr {100.0 * $ratio}]]
    if {[dict exists $limits $run]} {
      set limit [dict get $limits $run]
      set verdict "$run at $corner is [format %.1f [expr {100.0 * $ratio}]]% of full load, limit [format %.1f [expr {100.0 * $limit}]]%"
      if {$ratio <= $limit} {
        lappend verdicts "pass: $verdict"
      } else {
        lappend verdicts "FAIL: $verdict"
        incr failed
      }
    }
  }
  lappend lines {*}$verdicts

  # Sign-off judges static drop at the workload's power only. Where shift
  # draws more than the workload at a level (the whole design at the top,
  # the tile with the highest power in each run at the tile), its drop is
  # not judged, and the check fails.
  if {$corner eq $ir_corner && [dict exists $totals shift] && [dict exists $highest_tile shift]
      && [dict exists $highest_tile workload]} {
    set ir_weighed 1
    set top_ratio [expr {[lindex [dict get $totals shift] 0] / $full}]
    set tile_ratio [expr {[dict get $highest_tile shift] / [dict get $highest_tile workload]}]
    lappend lines "shift at $corner: [format %.1f [expr {100.0 * $top_ratio}]]% of the workload in all,\
      highest tile [format %.1f [expr {100.0 * $tile_ratio}]]% of the workload's highest"
    set over {}
    if {$tile_ratio > 1.0} {
      lappend over ec_tile
    }
    if {$top_ratio > 1.0} {
      lappend over attic_ec
    }
    if {[llength $over]} {
      fail "shift draws more than the workload at [join $over { and }] at $corner, and static drop at shift power is not judged"
    } else {
      lappend lines "static drop at shift: not judged on its own, since shift draws less than the workload, whose drop sign-off judges, at both levels"
    }
  }
}

if {!$ir_weighed} {
  fail "no $ir_corner figures of the shift and workload runs to weigh against each other"
}

if {$failed == 0 && [llength $lines] == 0} {
  fail "no figures were read"
}
lappend lines "" "power check: [expr {$failed == 0 ? "PASS" : "FAIL"}]"
set report [open $::env(POWER_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {$failed > 0}]
