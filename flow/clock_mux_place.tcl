set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc free_at {taken x y width height} {
  foreach box $taken {
    lassign $box x0 y0 x1 y1
    if {$x0 < $x + $width && $x < $x1 && $y0 < $y + $height && $y < $y1} {
      return 0
    }
  }
  return 1
}

set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set muxes {}
foreach inst [$block getInsts] {
  if {[string match *clock_mux.u_mux [$inst getName]]} {
    lappend muxes $inst
  }
}
if {[llength $muxes] != 4} {
  error "clock mux place: found [llength $muxes] clock muxes, expected 4"
}

# Each tree starts at its clock mux, so the mux stands fixed in the nearest
# free site to its clock pin. The taps are placed by then and keep theirs.
foreach mux $muxes {
  # The functional clock port on the mux's first input.
  set port NULL
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[string match clk_* [$bterm getName]]} {
          set port $bterm
        }
      }
    }
  }
  if {$port eq "NULL"} {
    error "clock mux place: [$mux getName] has no functional clock port"
  }
  set pin [[lindex [$port getBPins] 0] getBBox]
  set target_x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set target_y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]

  # Rows by distance from the pin, then sites along the row outwards.
  set width [[$mux getMaster] getWidth]
  set height [[$mux getMaster] getHeight]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set site_width [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($target_x - [$box xMin]) / $site_width) * $site_width}]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set distance [expr {abs($row_y + $height / 2 - $target_y) + abs($x - $target_x)}]
    lappend candidates [list $distance $row $x]
  }
  set placed 0
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 40] {
    lassign $candidate distance row x
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    for {set step 0} {$step < 400 && !$placed} {incr step} {
      foreach offset [list [expr {$step * $site_width}] [expr {-$step * $site_width}]] {
        set try [expr {$x + $offset}]
        if {$try < [$box xMin] || $try + $width > [$box xMax]} {
          continue
        }
        if {[free_at $taken $try [$box yMin] $width $height]} {
          $mux setOrient [$row getOrient]
          $mux setLocation $try [$box yMin]
          $mux setPlacementStatus FIRM
          lappend taken [list $try [$box yMin] [expr {$try + $width}] [expr {[$box yMin] + $height}]]
          set placed 1
          break
        }
      }
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    error "clock mux place: no free site near [$port getName]"
  }
  puts [format "clock mux place: %s beside %s at %.3f %.3f" [$mux getName] [$port getName] \
    [expr {[[$mux getBBox] xMin] / double($dbu)}] [expr {[[$mux getBBox] yMin] / double($dbu)}]]
}
