# Shared by the target checks. LEVEL names the level and CHECK_ODB the
# database, by default the level's final one. A missing database fails, so
# that no check measures an older stage by mistake.

set passed 0
set failed 0

proc result {target figure limit ok} {
  if {$ok} {
    incr ::passed
    set verdict PASS
  } else {
    incr ::failed
    set verdict FAIL
  }
  puts "$::level $target: $figure, limit $limit: $verdict"
}

proc figure {target figure} {
  puts "$::level $target: $figure, no limit: REPORT"
}

proc unmeasured {target reason} {
  incr ::failed
  puts "$::level $target: cannot be measured, $reason: FAIL"
}

proc finish {} {
  puts "$::level targets: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc percent {part whole} {
  return [format %.1f%% [expr {100.0 * $part / $whole}]]
}

set level ""
if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {ec_tile attic_ec}} {
  unmeasured level "LEVEL names no level (ec_tile or attic_ec)"
  finish
}
set level $::env(LEVEL)
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/$level/10_final.odb"}]
if {![file readable $odb_file]} {
  unmeasured database "$odb_file is missing"
  finish
}
puts "$level database: $odb_file"
