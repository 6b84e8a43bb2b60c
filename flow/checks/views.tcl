set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
set reports $::env(VIEW_REPORTS)
set source_figures $reports/source_$corner.txt
set source_pins $reports/source_pins.txt
set tolerance $::env(VIEW_TOLERANCE_PS)
file mkdir $reports

proc say {line} {
  puts "views $::design $::corner $::side: $line"
}

proc need {file} {
  if {![file readable $file]} {
    error "$file cannot be read"
  }
}

proc read_lines {file} {
  need $file
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

# Both sessions time the same ports with the same plain constraints,
# without the uncertainty, derating and driving cells that the timing view
# leaves out, so that the two sides differ only by the view itself.
proc constrain {} {
  create_clock -name clk -period 1250 [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_input_delay 500 -max -clock clk [get_ports $::env(VIEW_INPUTS)]
  set_input_delay 0 -min -clock clk [get_ports $::env(VIEW_INPUTS)]
  set_output_delay 560 -max -clock clk [get_ports $::env(VIEW_OUTPUTS)]
  set_output_delay 0 -min -clock clk [get_ports $::env(VIEW_OUTPUTS)]
  set_load 4 [get_ports $::env(VIEW_OUTPUTS)]
}

# worst setup and hold slack of each checked port, in ps
proc port_slacks {} {
  set figures {}
  foreach port [get_ports [concat $::env(VIEW_INPUTS) $::env(VIEW_OUTPUTS)]] {
    set name [get_full_name $port]
    set end [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
    foreach check {max min} {
      set ends [find_timing_paths $end $port -path_delay $check -group_path_count 1]
      if {![llength $ends]} {
        error "$name has no $check path"
      }
      dict set figures $name $check [format %.2f [get_property [lindex $ends 0] slack]]
    }
  }
  return $figures
}

set status [catch {

  if {$side eq "source"} {

    # the routed level with its parasitics, and the tiles' views at the top
    foreach lib $::env(LIBS_[string toupper $corner]) {
      need $lib
      read_liberty $lib
    }
    need $::env(VIEW_ODB)
    need $::env(VIEW_SPEF)
    read_db $::env(VIEW_ODB)
    read_spef $::env(VIEW_SPEF)
    constrain
    set figures [port_slacks]
    set output [open $source_figures w]
    dict for {name checks} $figures {
      puts $output "$name [dict get $checks max] [dict get $checks min]"
    }
    close $output
    say "[dict size $figures] ports timed, figures in $source_figures"

    # pins, supply shapes, outline and obstructions of the routed level
    set block [ord::get_db_block]
    set output [open $source_pins w]
    set dbu [$block getDbUnitsPerMicron]
    proc microns {box} {
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }]
    }
    puts $output "outline [microns [$block getDieArea]]"
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts $output "pin [$bterm getName] [[$box getTechLayer] getName] [microns $box]"
        }
      }
    }
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      puts $output "hole [[$box getTechLayer] getName] [microns $box]"
    }
    close $output
    say "pins and obstructions in $source_pins"

  } else {

    # the views alone, as the level above reads them
    need $::env(VIEW_LEF)
    need $::env(VIEW_LIB)
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
      read_lef $lef
    }
    read_lef $::env(VIEW_LEF)
    foreach lib $::env(LIBS_[string toupper $corner]) {
      read_liberty $lib
    }
    read_liberty $::env(VIEW_LIB)
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "the LEF holds no macro $design"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    proc microns {box} {
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }]
    }
    proc same {a b} {
      foreach x $a y $b {
        if {abs($x - $y) > 0.0005} {
          return 0
        }
      }
      return 1
    }
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]

    # LEF against the routed level
    set problems 0
    set shapes 0
    set source_names {}
    set holes {}
    foreach line [read_lines $source_pins] {
      switch [lindex $line 0] {
        outline {
          lassign [lrange $line 1 end] x1 y1 x2 y2
          if {![same [list $width $height] [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]]} {
            say "FAIL: outline $width x $height um, routed [expr {$x2 - $x1}] x [expr {$y2 - $y1}] um"
            incr problems
          }
        }
        pin {
          lassign [lrange $line 1 end] name layer
          set box [lrange $line 3 end]
          dict set source_names $name 1
          set mterm [$master findMTerm $name]
          if {$mterm eq "NULL"} {
            say "FAIL: pin $name is missing"
            incr problems
            continue
          }
          set found 0
          foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
              if {[[$geometry getTechLayer] getName] eq $layer && [same [microns $geometry] $box]} {
                set found 1
              }
            }
          }
          if {!$found} {
            say "FAIL: $name has no $layer shape at ($box)"
            incr problems
          }
          incr shapes
        }
        hole {
          dict lappend holes [lindex $line 1] [lrange $line 2 end]
        }
        default {
          error "unexpected line in $source_pins: $line"
        }
      }
    }
    if {[llength [$master getMTerms]] != [dict size $source_names]} {
      say "FAIL: the LEF has [llength [$master getMTerms]] pins, the routed level [dict size $source_names]"
      incr problems
    }
    say "[dict size $source_names] pins, $shapes pin shapes of the routed level found in the LEF"

    # pins on their edges and layers
    foreach rule $::env(VIEW_EDGES) {
      lassign [split $rule :] edge pattern layer
      set count 0
      foreach mterm [$master getMTerms] {
        if {![string match $pattern [$mterm getName]]} continue
        incr count
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] {
            lassign [microns $geometry] x1 y1 x2 y2
            set on_edge [dict get [dict create south [same $y1 0] north [same $y2 $height] west [same $x1 0] east [same $x2 $width]] $edge]
            if {!$on_edge || [[$geometry getTechLayer] getName] ne $layer} {
              say "FAIL: [$mterm getName] is not on the $edge edge on $layer"
              incr problems
            }
          }
        }
      }
      if {!$count} {
        say "FAIL: no pin matches $pattern"
        incr problems
      }
      say "$count pins $pattern on the $edge edge, $layer"
    }

    # supply pins on their layers
    foreach rule $::env(VIEW_SUPPLY) {
      lassign [split $rule :] name layer
      set count 0
      set mterm [$master findMTerm $name]
      if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] eq $layer} {
              incr count
            }
          }
        }
      }
      if {!$count} {
        say "FAIL: $name has no pin shape on $layer"
        incr problems
      }
      say "$name: $count pin shapes on $layer"
    }

    # The block's own obstructions must stay open in the LEF, and the rest
    # of each layer must be covered.
    set covered {}
    foreach obstruction [$master getObstructions] {
      dict lappend covered [[$obstruction getTechLayer] getName] [microns $obstruction]
    }
    foreach layer $::env(VIEW_OBSTRUCTION_LAYERS) {
      if {![dict exists $covered $layer]} {
        say "FAIL: no obstruction on $layer"
        incr problems
        continue
      }
      set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
      set area 0.0
      foreach rect [dict get $covered $layer] {
        lassign $rect x1 y1 x2 y2
        set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
        foreach hole $layer_holes {
          lassign $hole hx1 hy1 hx2 hy2
          if {$x1 < $hx2 - 0.0005 && $hx1 < $x2 - 0.0005 && $y1 < $hy2 - 0.0005 && $hy1 < $y2 - 0.0005} {
            say "FAIL: the $layer obstruction covers the hole at ($hole)"
            incr problems
          }
        }
      }
      set open_area 0.0
      foreach hole $layer_holes {
        lassign $hole hx1 hy1 hx2 hy2
        set open_area [expr {$open_area + ($hx2 - $hx1) * ($hy2 - $hy1)}]
      }
      if {abs($area + $open_area - $width * $height) > 0.01} {
        say "FAIL: $layer obstructions cover [format %.1f $area] um2, the outline less its holes [format %.1f [expr {$width * $height - $open_area}]] um2"
        incr problems
      }
      say "$layer: obstructions [format %.1f $area] um2, open [format %.1f $open_area] um2"
    }

    # a wrapper that holds one instance and brings the checked ports out
    set buses {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index]} {
        error "pin $name has an unexpected name"
      }
      set keep 0
      foreach pattern [concat clk $::env(VIEW_INPUTS) $::env(VIEW_OUTPUTS)] {
        if {[string match $pattern $name]} {
          set keep 1
        }
      }
      if {!$keep} continue
      set width [expr {$index eq "" ? 0 : $index + 1}]
      set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
      if {![dict exists $buses $base] || [lindex [dict get $buses $base] 1] < $width} {
        dict set buses $base [list $direction $width]
      }
    }
    set wrapper $reports/view_wrapper.v
    set output [open $wrapper w]
    puts $output "module view_wrapper ([join [dict keys $buses] {, }]);"
    dict for {base entry} $buses {
      lassign $entry direction width
      puts $output "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$base;"
    }
    puts $output "  $design u_view ([join [lmap base [dict keys $buses] { string cat ".$base" "($base)" }] {, }]);"
    puts $output "endmodule"
    close $output
    read_verilog $wrapper
    link_design view_wrapper
    constrain

    # timing through the model against the routed level's
    set figures [port_slacks]
    set source_ports 0
    set worst {}
    set table [open $reports/compare_$corner.txt w]
    puts $table "port setup_view setup_routed hold_view hold_routed"
    foreach line [read_lines $source_figures] {
      lassign $line name setup hold
      incr source_ports
      if {![dict exists $figures $name]} {
        say "FAIL: $name is timed in the routed level only"
        incr problems
        continue
      }
      set view_setup [dict get $figures $name max]
      set view_hold [dict get $figures $name min]
      puts $table "$name $view_setup $setup $view_hold $hold"
      set direction [get_property [get_ports $name] direction]
      foreach check {setup hold} view [list $view_setup $view_hold] routed [list $setup $hold] {
        set key "$check of ${direction}s"
        set difference [expr {abs($view - $routed)}]
        if {![dict exists $worst $key] || $difference > [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $difference $name]
        }
      }
    }
    close $table
    if {$source_ports != [dict size $figures]} {
      say "FAIL: [dict size $figures] ports timed through the view, $source_ports in the routed level"
      incr problems
    }
    dict for {key entry} $worst {
      lassign $entry difference name
      set verdict ""
      if {$difference > $tolerance} {
        set verdict "FAIL: "
        incr problems
      }
      say "${verdict}slack through the view differs by [format %.2f $difference] ps in $key ($name, limit $tolerance ps)"
    }
    say "[dict size $figures] ports compared, table in $reports/compare_$corner.txt"

    # a sample of the table: the worst setup and hold of each group
    foreach pattern [concat $::env(VIEW_INPUTS) $::env(VIEW_OUTPUTS)] {
      foreach check {max min} column {1 3} {
        set rows [lsort -real -index $column [lmap line [lrange [read_lines $reports/compare_$corner.txt] 1 end] { if {![string match $pattern [lindex $line 0]]} continue; set line }]]
        if {[llength $rows]} {
          lassign [lindex $rows 0] name setup_view setup_routed hold_view hold_routed
          say "worst [expr {$check eq "max" ? "setup" : "hold"}] of $pattern: $name, view [expr {$check eq "max" ? $setup_view : $hold_view}] ps, routed [expr {$check eq "max" ? $setup_routed : $hold_routed}] ps"
        }
      }
    }

    if {$problems} {
      error "$problems problems"
    }
  }

} message]

if {$status} {
  say "$message: FAIL"
  exit 1
}
say "PASS"
