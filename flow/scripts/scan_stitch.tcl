# Chains are stitched by placement. The flops of one clock are split into
# equal bands from south to north, one band a chain. Each chain runs east
# through the lower half of its band and back west through the upper half,
# in columns of alternating direction, so that it starts and ends at the
# west edge where the scan pins are.

proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc serpentine {flops column reverse} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set index [expr {int($x / $column)}]
    if {$reverse} {
      set index [expr {-$index}]
    }
    set y_key [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $y_key [$flop getName] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# The RTL's constant on scan_out, a tie cell and any buffers after it, is
# removed once nothing reads it.
proc remove_constant {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_constant $input
  }
}

set dbu [$block getDbUnitsPerMicron]
set column [expr {int(3.0 * $dbu)}]

# flops by clock
set by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    error "scan flop [$inst getName] has no clock from a port"
  }
  dict lappend by_clock $source $inst
}

# chains by clock, from the settings (index:clock)
set chains_of {}
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] index clock
  dict lappend chains_of $clock $index
}
foreach clock [dict keys $by_clock] {
  if {![dict exists $chains_of $clock]} {
    error "scan flops on clock $clock have no chain"
  }
}

# the flop that a synchronizer's first stage feeds, through at most two
# gates (an inverter and the synchronous reset)
proc second_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
        if {![regexp {^(SDF|DFF|ICG)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  error "synchronizer stage [$flop getName] feeds no second stage"
}

# order of each chain
set orders {}
dict for {clock indices} $chains_of {
  set flops {}
  foreach flop [dict get $by_clock $clock] {
    lappend flops [list [lindex [$flop getLocation] 1] [$flop getName] $flop]
  }
  set flops [lsort -integer -index 0 [lsort -index 1 $flops]]
  set count [llength $flops]
  set chain_count [llength $indices]
  for {set band 0} {$band < $chain_count} {incr band} {
    set first [expr {$band * $count / $chain_count}]
    set last [expr {($band + 1) * $count / $chain_count - 1}]
    set members {}
    foreach item [lrange $flops $first $last] {
      lappend members [lindex $item 2]
    }
    set half [expr {[llength $members] / 2}]
    dict set orders [lindex $indices $band] [concat \
      [serpentine [lrange $members 0 [expr {$half - 1}]] $column 0] \
      [serpentine [lrange $members $half end] $column 1]]
  }
}

# A synchronizer's first stage is followed by its own second stage, so that
# its output feeds nothing else and no chain ends on it.
if {[info exists ::env(SCAN_SYNC_FIRST)]} {
  foreach pattern $::env(SCAN_SYNC_FIRST) {
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      set second [second_stage $inst]
      dict for {index order} $orders {
        set at [lsearch -exact $order $second]
        if {$at >= 0} {
          dict set orders $index [lreplace $order $at $at]
        }
      }
      dict for {index order} $orders {
        set at [lsearch -exact $order $inst]
        if {$at >= 0} {
          dict set orders $index [linsert $order [expr {$at + 1}] $second]
        }
      }
      puts "scan keeps [$second getName] right after [$inst getName]"
    }
  }
}

dict for {index order} $orders {
  set clock [lindex [split [lsearch -inline $::env(SCAN_CHAINS) "$index:*"] :] 1]

  # scan_in to the first SI, QN to SI along the chain
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $index has no scan_in or scan_out port"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $qn connect $net
    }
  }

  # the last QN drives scan_out in place of the RTL's constant
  set constant [$scan_out getNet]
  if {$constant eq "NULL"} {
    error "scan_out\[$index\] has no net"
  }
  $scan_out disconnect
  $scan_out connect $net
  remove_constant $constant
  puts "scan chain $index on $clock: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
