set stage_input $::env(BUILD_DIR)/1_synth.v
source flow/scripts/open.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# array geometry
# Columns step by 0.432 um and rows by 2.16 um, so that every tile sits on
# the sites and rail pairs of the top and on its M4 and M5 tracks.
set tile [[ord::get_db] findMaster ec_tile]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set margin $::env(CORE_MARGIN_UM)
set strip $::env(EDGE_STRIP_UM)
set column_step 0.432
set row_step 2.16
set x0 [snap_up [expr {$margin + $strip + $::env(LOGIC_STRIP_UM)}] $column_step]
set y0 [snap_up [expr {$margin + $strip}] $row_step]
set pitch_x [expr {$tile_width + [snap_down $::env(CHANNEL_UM) $column_step]}]
set pitch_y [expr {$tile_height + [snap_down $::env(CHANNEL_UM) $row_step]}]
set die_width [snap_up [expr {$x0 + 3 * $pitch_x + $tile_width + $strip + $margin}] $column_step]
set die_height [snap_up [expr {$y0 + 3 * $pitch_y + $tile_height + $strip + $margin}] $row_step]
puts "tile [format %.3f $tile_width] x [format %.3f $tile_height] um, pitch [format %.3f $pitch_x] x [format %.3f $pitch_y] um, die [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# tiles, all R0: pair 4r + c at row r, column c
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ec_tile"} continue
  if {![regexp {(\d+)} [$inst getName] -> pair]} {
    error "tile [$inst getName] names no pair"
  }
  set row [expr {$pair / 4}]
  set column [expr {$pair % 4}]
  $inst setOrient R0
  $inst setOrigin [dbu [expr {$x0 + $column * $pitch_x}]] [dbu [expr {$y0 + $row * $pitch_y}]]
  $inst setPlacementStatus FIRM
}

# monitor keep-out at the south end of the logic strip, blocking cells and
# M1 to M5
set keepout_x2 [expr {$x0 - $::env(KEEPOUT_GAP_UM)}]
set keepout_x1 [expr {$keepout_x2 - $::env(KEEPOUT_UM)}]
set keepout_y1 [expr {$y0 + $::env(KEEPOUT_GAP_UM)}]
set keepout_y2 [expr {$keepout_y1 + $::env(KEEPOUT_UM)}]
set keepout [list [dbu $keepout_x1] [dbu $keepout_y1] [dbu $keepout_x2] [dbu $keepout_y2]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}
puts "keep-out ([format %.2f $keepout_x1], [format %.2f $keepout_y1]) to ([format %.2f $keepout_x2], [format %.2f $keepout_y2]) um"

# rows around the tiles
cut_rows -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)

# Rows are cut at the keep-out too, which cut_rows leaves whole, so that no
# tap lands in it. Pieces shorter than a tap pitch are dropped.
lassign $keepout keepout_dbu_x1 keepout_dbu_y1 keepout_dbu_x2 keepout_dbu_y2
set shortest [dbu 5.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_dbu_y1 || [$box yMin] >= $keepout_dbu_y2} continue
  if {[$box xMax] <= $keepout_dbu_x1 || [$box xMin] >= $keepout_dbu_x2} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set sites [expr {($keepout_dbu_x1 - $x1) / $site_width}]
  if {$sites * $site_width >= $shortest} {
    odb::dbRow_create $block ${name}_west $site $x1 $y $orient HORIZONTAL $sites $site_width
  }
  set start [expr {$x1 + (($keepout_dbu_x2 - $x1 + $site_width - 1) / $site_width) * $site_width}]
  set sites [expr {($x2 - $start) / $site_width}]
  if {$sites * $site_width >= $shortest} {
    odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $sites $site_width
  }
}

# pins
source flow/scripts/$::env(PINS_SCRIPT).tcl

# well taps
tapcell -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# port register strips
# The registers of the sample, symbol and residual ports stand in the strips
# along their edges, each beside its own pin. They are found from the ports
# through at most three gates, which covers the port enables, and are held
# fixed through global placement. Detailed placement then legalizes them
# where they stand.
proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc port_registers {pattern direction} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {$direction eq "in" && [$iterm isInputSignal]} {
            if {[is_flop $inst]} {
              if {[[$iterm getMTerm] getName] eq "D"} {
                dict set found $inst $bterm
              }
              continue
            }
            set side isOutputSignal
          } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
            if {[is_flop $inst]} {
              dict set found $inst $bterm
              continue
            }
            set side isInputSignal
          } else {
            continue
          }
          if {[[$inst getMaster] isBlock]} continue
          foreach other [$inst getITerms] {
            if {[$other $side] && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return $found
}

# Registers go in rows from the edge inward, at their pin's position along
# the edge, each row filled from its pin towards the array.
proc place_strip {registers edge} {
  set core [$::block getCoreArea]
  set row_site [[lindex [$::block getRows] 0] getSite]
  set row_height [$row_site getHeight]
  set site [$row_site getWidth]
  set depth [dbu [expr {$::env(EDGE_STRIP_UM) - 2}]]
  set reach [dbu 2.0]
  set slots {}
  dict for {inst bterm} $registers {
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    if {$edge eq "east"} {
      set along [expr {([$pin yMin] + [$pin yMax]) / 2}]
    } else {
      set along [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    lappend slots [list $along [$inst getName] $inst]
  }
  set next_free {}
  foreach slot [lsort -integer -index 0 [lsort -index 1 $slots]] {
    lassign $slot along name inst
    set width [[$inst getMaster] getWidth]
    if {$edge eq "east"} {
      set row [expr {($along - [$core yMin]) / $row_height}]
      set x [expr {[$core xMax] - $width}]
      while {[dict exists $next_free $row] && [dict get $next_free $row] - $width < [$core xMax] - $depth} {
        incr row
      }
      if {[dict exists $next_free $row]} {
        set x [expr {[dict get $next_free $row] - $width}]
      }
      set x [expr {$x / $site * $site}]
      dict set next_free $row $x
      set y [expr {[$core yMin] + $row * $row_height}]
    } else {
      set row 0
      set x [expr {($along - $width / 2) / $site * $site}]
      while {[dict exists $next_free $row] && [dict get $next_free $row] > $x + $reach} {
        incr row
      }
      if {[dict exists $next_free $row]} {
        set x [expr {max($x, [dict get $next_free $row])}]
      }
      dict set next_free $row [expr {$x + $width}]
      if {$edge eq "south"} {
        set y [expr {[$core yMin] + $row * $row_height}]
      } else {
        set y [expr {[$core yMax] - ($row + 1) * $row_height}]
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $::port_group addInst $inst
  }
  puts "$edge strip: [dict size $registers] registers in [dict size $next_free] rows"
}

set port_group [odb::dbGroup_create $block port_registers]
place_strip [port_registers adc_* in] south
place_strip [port_registers tx_* in] north
place_strip [port_registers res_* out] east

write_db $::env(BUILD_DIR)/2_floorplan.odb
