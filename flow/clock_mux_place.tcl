# The flow sources this file inside a procedure, so what the procedures
# below share is global.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_mux_core [$block getCoreArea]

proc free_at {taken x y width height} {
  foreach box $taken {
    lassign $box x0 y0 x1 y1
    if {$x0 < $x + $width && $x < $x1 && $y0 < $y + $height && $y < $y1} {
      return 0
    }
  }
  return 1
}

set ::clock_mux_taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend ::clock_mux_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The instance stands fixed in the free site nearest the point: rows by
# distance from it, then sites along the row outwards.
proc place_near {inst x y} {
  set block [ord::get_db_block]
  set core $::clock_mux_core
  set target_x [expr {int(min(max($x, [$core xMin]), [$core xMax]))}]
  set target_y [expr {int(min(max($y, [$core yMin]), [$core yMax]))}]

  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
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
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 40] {
    lassign $candidate distance row x
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    for {set step 0} {$step < 400} {incr step} {
      foreach offset [list [expr {$step * $site_width}] [expr {-$step * $site_width}]] {
        set try [expr {$x + $offset}]
        if {$try < [$box xMin] || $try + $width > [$box xMax]} {
          continue
        }
        if {[free_at $::clock_mux_taken $try [$box yMin] $width $height]} {
          $inst setOrient [$row getOrient]
          $inst setLocation $try [$box yMin]
          $inst setPlacementStatus FIRM
          lappend ::clock_mux_taken [list $try [$box yMin] [expr {$try + $width}] [expr {[$box yMin] + $height}]]
          return
        }
      }
    }
  }
  error "clock mux place: no free site near $target_x $target_y for [$inst getName]"
}

proc port_on_net {net pattern} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach bterm [$net getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      return $bterm
    }
  }
  return NULL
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

# CLOCK MUXES
# Each tree starts at its clock mux, so the mux stands beside its clock pin.
# The taps are placed by then and keep theirs.
set clock_of_mux [dict create]
foreach mux $muxes {
  set port NULL
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [port_on_net [$iterm getNet] clk_*] ne "NULL"} {
      set port [port_on_net [$iterm getNet] clk_*]
    }
  }
  if {$port eq "NULL"} {
    error "clock mux place: [$mux getName] has no functional clock port"
  }
  dict set clock_of_mux [$mux getName] [$port getName]
  set pin [[lindex [$port getBPins] 0] getBBox]
  place_near $mux [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  puts [format "clock mux place: %s beside %s at %.3f %.3f" [$mux getName] [$port getName] \
    [expr {[[$mux getBBox] xMin] / double($dbu)}] [expr {[[$mux getBBox] yMin] / double($dbu)}]]
}

# SCAN CLOCK BRANCHES
# Each mux takes scan_clk through a buffer of its own beside the scan_clk
# pin, so that no branch loads another. A single net to all four muxes had
# a slew of 77 ps at the clk_core mux and cost that tree 95 ps in scan shift.
# The clk_core branch, the deepest tree's, is the shortest and gets the
# clk_core tree's SLVT buffer.
set scan_port [$block findBTerm scan_clk]
if {$scan_port eq "NULL"} {
  error "clock mux place: no scan_clk port"
}
set scan_pin_of [dict create]
foreach mux $muxes {
  set clock [dict get $clock_of_mux [$mux getName]]
  set scan_pin NULL
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [port_on_net [$iterm getNet] scan_clk] ne "NULL"} {
      set scan_pin $iterm
    }
  }
  if {$scan_pin eq "NULL"} {
    error "clock mux place: [$mux getName] has no scan_clk input"
  }
  dict set scan_pin_of $clock $scan_pin
  set buffer_cell [expr {$clock eq "clk_core" ? "BUFx12f_ASAP7_75t_SL" : "BUFx12f_ASAP7_75t_L"}]
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins "[$mux getName]/[[$scan_pin getMTerm] getName]"] \
    -buffer_name scan_clk_branch_$clock -net_name scan_clk_branch_$clock
  set buffer [[[$scan_pin getNet] getFirstOutput] getInst]
  set pin_box [[lindex [$scan_port getBPins] 0] getBBox]
  place_near $buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  puts [format "clock mux place: %s for %s at %.3f %.3f" [$buffer getName] $clock \
    [expr {[[$buffer getBBox] xMin] / double($dbu)}] [expr {[[$buffer getBBox] yMin] / double($dbu)}]]
}

# SCAN CLOCK REPEATERS
# The branches run along the core's edge, where the rows hold no macros, the
# shorter way round from the scan_clk pin to each mux. A repeater every 65 um
# keeps each stage near 20 ps with a sharp edge, where the tree step's wire
# repair left one buffer in the middle of a 250 um branch and 160 ps of slew.
set repeater_spacing [expr {65 * $dbu}]
set width [expr {[$::clock_mux_core xMax] - [$::clock_mux_core xMin]}]
set height [expr {[$::clock_mux_core yMax] - [$::clock_mux_core yMin]}]
set perimeter [expr {2 * ($width + $height)}]

# Distance along the core's edge, counter-clockwise from its south-west corner.
proc edge_position {x y} {
  set core $::clock_mux_core
  set x0 [$core xMin]
  set y0 [$core yMin]
  set width [expr {[$core xMax] - $x0}]
  set height [expr {[$core yMax] - $y0}]
  set x [expr {min(max($x, $x0), $x0 + $width)}]
  set y [expr {min(max($y, $y0), $y0 + $height)}]
  set gaps [list [expr {$y - $y0}] [expr {$x0 + $width - $x}] [expr {$y0 + $height - $y}] [expr {$x - $x0}]]
  set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
  switch $side {
    0 {return [expr {$x - $x0}]}
    1 {return [expr {$width + $y - $y0}]}
    2 {return [expr {$width + $height + $x0 + $width - $x}]}
    3 {return [expr {2 * $width + $height + $y0 + $height - $y}]}
  }
}

proc edge_point {position} {
  set core $::clock_mux_core
  set x0 [$core xMin]
  set y0 [$core yMin]
  set width [expr {[$core xMax] - $x0}]
  set height [expr {[$core yMax] - $y0}]
  set position [expr {fmod($position + 4 * ($width + $height), 2 * ($width + $height))}]
  if {$position < $width} {
    return [list [expr {$x0 + $position}] $y0]
  }
  set position [expr {$position - $width}]
  if {$position < $height} {
    return [list [expr {$x0 + $width}] [expr {$y0 + $position}]]
  }
  set position [expr {$position - $height}]
  if {$position < $width} {
    return [list [expr {$x0 + $width - $position}] [expr {$y0 + $height}]]
  }
  set position [expr {$position - $width}]
  return [list $x0 [expr {$y0 + $height - $position}]]
}

set start [edge_position [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
dict for {clock scan_pin} $scan_pin_of {
  set mux [$scan_pin getInst]
  lassign [$mux getLocation] mux_x mux_y
  set run [expr {[edge_position $mux_x $mux_y] - $start}]
  set run [expr {fmod($run + $perimeter, $perimeter)}]
  if {$run > $perimeter / 2} {
    set run [expr {$run - $perimeter}]
  }
  set direction [expr {$run < 0 ? -1 : 1}]
  set count [expr {int(floor(abs($run) / $repeater_spacing))}]
  if {abs($run) - $count * $repeater_spacing < $repeater_spacing / 4} {
    incr count -1
  }
  for {set index 1} {$index <= $count} {incr index} {
    lassign [edge_point [expr {$start + $direction * $index * $repeater_spacing}]] x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins "[$mux getName]/[[$scan_pin getMTerm] getName]"] \
      -buffer_name scan_clk_repeater_$clock -net_name scan_clk_repeater_$clock
    set repeater [[[$scan_pin getNet] getFirstOutput] getInst]
    place_near $repeater $x $y
  }
  puts [format "clock mux place: scan_clk branch to %s runs %.1f um along the core edge with %d repeaters" \
    $clock [expr {abs($run) / double($dbu)}] [expr {max($count, 0)}]]
}
