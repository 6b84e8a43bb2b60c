# Sign-off times each level alone and counts only its own registers, so the
# skew across the tile boundary is measured here, at SS with propagated
# clocks. A tile register arrives at its tile's clk pin arrival plus the
# tile's own insertion, which the tile's run of this script writes to the
# file that CHECK_TILE_CLOCK names. CHECK_SKEW_PS replaces the budget.
source flow/checks/targets.tcl
set stage_input $odb_file
set clock_tree_built 1
source flow/scripts/open.tcl
set block [ord::get_db_block]

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  close [file tempfile spef clock_check.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

proc is_flop {inst} {
  regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock network from the clk port, through buffers and clock gates
set root [$block findBTerm clk]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
  unmeasured clock_tree "the database has no connected clk port"
  finish
}
set frontier [list [$root getNet]]
set buffers 0
set gates 0
set sinks {}
set tile_pins {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend tile_pins "[$inst getName]/$pin"
      } elseif {[string match ICG* [[$inst getMaster] getName]] && $pin eq "CLK"} {
        incr gates
        lappend next [output_net $inst]
      } elseif {[is_buffer $inst]} {
        incr buffers
        lappend next [output_net $inst]
      } elseif {[is_flop $inst] && $pin eq "CLK"} {
        lappend sinks $inst
      }
    }
  }
  set frontier [lsearch -all -inline -not $next NULL]
}

# latest rising arrival at a clock pin, in ps
proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value] || $value > 1e6} {
    return ""
  }
  return $value
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc ps {value} {
  format "%.1f ps" $value
}

set arrivals {}
set unreached {}
foreach inst $sinks {
  set value [arrival "[$inst getName]/CLK"]
  if {$value eq ""} {
    lappend unreached [$inst getName]
  } else {
    dict set arrivals [$inst getName] $value
  }
}
foreach pin $tile_pins {
  if {[arrival $pin] eq ""} {
    lappend unreached $pin
  }
}
set tree_ok [expr {$buffers > 0 && [llength $sinks] > 0 && [llength $unreached] == 0}]
if {$level eq "attic_ec"} {
  set tree_ok [expr {$tree_ok && [llength $tile_pins] == 16}]
}
set reached "[llength $sinks] registers"
if {$level eq "attic_ec"} {
  append reached " and [llength $tile_pins] tile clk pins"
}
if {[llength $unreached]} {
  append reached ", [llength $unreached] without a clock arrival ([join [lrange $unreached 0 2] {, }])"
}
result clock_tree "$buffers buffers and $gates ICGs reach $reached, parasitics $parasitics" \
  "a buffered tree to every clk register and tile" $tree_ok
if {!$tree_ok} {
  finish
}

lassign [spread [dict values $arrivals]] low mean high
figure register_insertion "min [ps $low], mean [ps $mean], max [ps $high] over [dict size $arrivals] registers on clk"

# flops among the cells that the timer's fan-in or fan-out gives
proc flops_of {cells} {
  set names {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [is_flop $inst]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -unique $names]
}

if {[info exists ::env(CHECK_SKEW_PS)]} {
  set budget $::env(CHECK_SKEW_PS)
  set budget_text "at most [ps $budget] (CHECK_SKEW_PS)"
} else {
  set budget [expr {0.05 * [get_property [get_clocks clk] period]}]
  set budget_text "at most [ps $budget] (5% of the clk period)"
}

# A port register off the clk tree has no arrival, which fails.
proc arrivals_of {registers target} {
  set missing {}
  foreach name $registers {
    if {![dict exists $::arrivals $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    unmeasured $target "[llength $missing] port registers are not on the clk tree ([join [lrange $missing 0 2] {, }])"
    finish
  }
  return [lmap name $registers {dict get $::arrivals $name}]
}

# tile: registers on every port but the clock and scan
if {$level eq "ec_tile"} {
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(clk|scan_)} [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs [$bterm getName]
    } else {
      lappend outputs [$bterm getName]
    }
  }
  set registers [lsort -unique [concat \
    [flops_of [get_fanout -from [get_ports $inputs] -endpoints_only -flat -only_cells]] \
    [flops_of [get_fanin -to [get_ports $outputs] -startpoints_only -flat -only_cells]]]]
  set values [arrivals_of $registers port_register_insertion]
  if {[llength $values] == 0} {
    unmeasured port_register_insertion "no register was found at the ports"
    finish
  }
  lassign [spread $values] low mean high
  figure port_register_insertion "min [ps $low], mean [ps $mean], max [ps $high] over [llength $values] registers"
  # Sign-off judges this skew at the tile's own level.
  figure port_register_skew "[ps [expr {max($high - $mean, $mean - $low)}]] from the mean"
}

# top: the tiles' clk pins, then every register on either side of a tile
# pin and at the top's data ports
if {$level eq "attic_ec"} {
  set tile_file [expr {[info exists ::env(CHECK_TILE_CLOCK)] ? $::env(CHECK_TILE_CLOCK) : ""}]
  set tile_figures ""
  if {$tile_file ne "" && [file readable $tile_file]} {
    set handle [open $tile_file]
    regexp -line {^ec_tile port_register_insertion: min (\S+) ps, mean (\S+) ps, max (\S+) ps over (\d+) registers} [read $handle] -> tile_low tile_mean tile_high tile_count
    close $handle
    if {[info exists tile_count]} {
      set tile_figures ok
    }
  }

  set pin_arrivals {}
  foreach pin [lsort -dictionary $tile_pins] {
    set value [arrival $pin]
    dict set pin_arrivals [lindex [split $pin /] 0] $value
    figure tile_clock_insertion "[ps $value] at $pin"
  }
  lassign [spread [dict values $pin_arrivals]] low mean high
  figure tile_clock_insertion_spread "min [ps $low], mean [ps $mean], max [ps $high] over 16 tile clk pins"

  set inputs [get_ports {adc_* tx_*}]
  set outputs [get_ports res_*]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[regexp {^(clk|scan_)} [[$iterm getMTerm] getName]] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      # a tile's input is the top's output, whose register lies before it
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm isInputSignal]} {
        lappend outputs $pin
      } else {
        lappend inputs $pin
      }
    }
  }
  set registers [lsort -unique [concat \
    [flops_of [get_fanout -from $inputs -endpoints_only -flat -only_cells]] \
    [flops_of [get_fanin -to $outputs -startpoints_only -flat -only_cells]]]]
  set values [arrivals_of $registers port_register_skew]
  if {[llength $values] == 0} {
    unmeasured port_register_skew "no top register was found at the ports or the tile pins"
  } elseif {$tile_figures eq ""} {
    unmeasured port_register_skew "the tile's insertion figures are missing (CHECK_TILE_CLOCK: '$tile_file')"
  } else {
    lassign [spread $values] top_low top_mean top_high
    figure top_port_register_insertion "min [ps $top_low], mean [ps $top_mean], max [ps $top_high] over [llength $values] top registers at the ports and tile pins"

    # Each tile's port registers enter the mean at its pin plus the tile's
    # mean insertion, and its extremes at the tile's minimum and maximum.
    set sum [expr {$top_mean * [llength $values]}]
    set count [llength $values]
    set extremes [list $top_low $top_high]
    dict for {tile pin_arrival} $pin_arrivals {
      set sum [expr {$sum + $tile_count * ($pin_arrival + $tile_mean)}]
      incr count $tile_count
      lappend extremes [expr {$pin_arrival + $tile_low}] [expr {$pin_arrival + $tile_high}]
    }
    set mean [expr {$sum / $count}]
    set low [tcl::mathfunc::min {*}$extremes]
    set high [tcl::mathfunc::max {*}$extremes]
    set skew [expr {max($high - $mean, $mean - $low)}]
    result port_register_skew "[ps $skew] from the mean of [ps $mean], from [ps $low] to [ps $high] over $count registers on both sides of the tile pins" \
      $budget_text [expr {$skew <= $budget}]
  }
}

finish
