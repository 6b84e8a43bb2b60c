# SLVT share and gated flops of one level. At the top only its own cells
# count, since each tile is measured at its own level.
source flow/checks/targets.tcl
read_db $odb_file
set block [ord::get_db_block]

# SLVT share
# Every standard cell counts but taps, fillers and decaps, which are
# physical only. The tiles, as blocks, are not standard cells.
set standard 0
set slvt 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
    continue
  }
  incr standard
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$standard == 0} {
  unmeasured slvt_share "the database holds no standard cell"
} else {
  result slvt_share "[percent $slvt $standard] ($slvt SLVT of $standard standard cells, $physical taps, fillers and decaps left out)" \
    "at most 25%" [expr {$slvt <= 0.25 * $standard}]
}

# gated flops
# The clock net of each flop is followed back through buffers and inverters
# to the first other driver. A flop is gated when that driver is an ICG.
proc clock_driver {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return unconnected
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return icg
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return logic
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "deep tree"
}

set flops 0
set gated 0
set drivers {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
  incr flops
  set driver [clock_driver [[$inst findITerm CLK] getNet]]
  dict incr drivers $driver
  if {$driver eq "icg"} {
    incr gated
  }
}
set icgs [llength [lsearch -all [lmap inst [$block getInsts] {string match ICG* [[$inst getMaster] getName]}] 1]]
if {$flops == 0} {
  unmeasured gated_flops "the database holds no flop"
} else {
  set sources [join [lmap {driver count} $drivers {string cat "$count from " $driver}] ", "]
  result gated_flops "[percent $gated $flops] ($gated of $flops flops behind $icgs ICGs, clocks: $sources)" \
    "at least 90%" [expr {$gated >= 0.90 * $flops}]
}

finish
