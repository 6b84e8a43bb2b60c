# The flow stops on any of these, so that no stage goes on from a database
# that sign-off would reject for its constraints, macros or supplies.
set failures {}

# constraints that match nothing
foreach line [split $sdc_messages \n] {
  if {[regexp {STA-0366|not found} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# unconstrained endpoints
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_messages [utl::redirectStringEnd]
puts -nonewline $setup_messages
foreach line [split $setup_messages \n] {
  if {[regexp {^Warning} $line]} {
    lappend failures "timing setup: $line"
  }
}

# nets with several drivers, and nets that bear a port's name but are not
# on that port, which the written netlist would join to it
foreach net [$block getNets] {
  set drivers [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 0]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers > 1} {
    lappend failures "net [$net getName] has $drivers drivers"
  }
}
foreach bterm [$block getBTerms] {
  set named [$block findNet [$bterm getName]]
  if {$named ne "NULL" && $named ne [$bterm getNet]} {
    lappend failures "net [$named getName] bears the name of port [$bterm getName] but is not on it"
  }
}

# macros
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend failures "macro [$inst getName] is [$inst getOrient], not R0"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid of $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FLOW CHECK FAILED: $failure"
  }
  error "[llength $failures] flow checks failed"
}
puts "flow checks passed: constraints, endpoints, macros, supplies"
