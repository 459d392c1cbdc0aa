# The flow sources this file inside a procedure, so what the procedures
# below share is global.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::spare_block $block

# GROUP
# Two rows, flops and the wide cells in the first. Inputs of NAND and AOI
# gates take the high tie, all others the low one.
set spare_flavour ASAP7_75t_L
set spare_rows {
  {SDFHx1 SDFHx1 XOR2x2 BUFx8 TIELOx1 TIEHIx1}
  {INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 BUFx2 BUFx2}
}
set spare_high_inputs {NAND2x1 AOI21x1 AOI22x1}

set row_width {}
foreach cells $spare_rows {
  set width 0
  foreach cell $cells {
    set master [$db findMaster ${cell}_$spare_flavour]
    if {$master eq "NULL"} {
      error "spare place: no master ${cell}_$spare_flavour"
    }
    incr width [$master getWidth]
  }
  lappend row_width $width
}
set group_width [tcl::mathfunc::max {*}$row_width]

# REGIONS
# The bank row splits the core into the band south of it, the band north
# of it, and the sides and channels between its macros.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [$inst getBBox]
  }
}
if {[llength $banks] != 8} {
  error "spare place: found [llength $banks] banks, expected 8"
}
set bank_y0 [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
set bank_y1 [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
set regions [list \
  [list south [$core xMin] [$core yMin] [$core xMax] $bank_y0] \
  [list north [$core xMin] $bank_y1 [$core xMax] [$core yMax]]]
set edge [$core xMin]
set channel 0
foreach box [lsort -integer -index 0 [lmap box $banks {list [$box xMin] [$box xMax]}]] {
  lassign $box x0 x1
  if {$x0 - $edge > 5 * $dbu} {
    if {$edge == [$core xMin]} {
      lappend regions [list west $edge $bank_y0 $x0 $bank_y1]
    } else {
      lappend regions [list channel$channel $edge $bank_y0 $x0 $bank_y1]
      incr channel
    }
  }
  set edge $x1
}
if {[$core xMax] - $edge > 5 * $dbu} {
  lappend regions [list east $edge $bank_y0 [$core xMax] $bank_y1]
}

# FREE SITES
# Groups keep 3 um from a macro, so that a fix's wires need not cross the
# crowded pin edges.
set macro_margin [expr {3 * $dbu}]
set ::spare_taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $macro_margin : 0}]
    lappend ::spare_taken [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_free {x0 y0 x1 y1} {
  foreach box $::spare_taken {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} {
      return 0
    }
  }
  return 1
}

# A row that holds the span, or NULL.
proc spare_row_at {y x0 x1} {
  foreach row $::spare_rows_all {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && $x1 <= [$box xMax]} {
      return $row
    }
  }
  return NULL
}
set ::spare_rows_all [$block getRows]
set row_height [[lindex $::spare_rows_all 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_width [[[lindex $::spare_rows_all 0] getSite] getWidth]

# The group stands in the free pair of rows nearest its anchor point.
proc spare_site {x y width height site_width core} {
  set best {}
  set row_y0 [$core yMin]
  set first [expr {int(($y - $row_y0) / $height) - 60}]
  set candidates {}
  for {set row $first} {$row < $first + 120} {incr row} {
    set row_y [expr {$row_y0 + $row * $height}]
    if {$row_y < $row_y0 || $row_y + 2 * $height > [$core yMax]} {
      continue
    }
    for {set step -400} {$step <= 400} {incr step} {
      set row_x [expr {[$core xMin] + (int(($x - $width / 2 - [$core xMin]) / $site_width) + $step) * $site_width}]
      set distance [expr {hypot($row_x + $width / 2 - $x, $row_y + $height - $y)}]
      lappend candidates [list $distance $row_x $row_y]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance row_x row_y
    set x1 [expr {$row_x + $width}]
    set first_row [spare_row_at $row_y $row_x $x1]
    set second_row [spare_row_at [expr {$row_y + $height}] $row_x $x1]
    if {$first_row ne "NULL" && $second_row ne "NULL"
        && [spare_free $row_x $row_y $x1 [expr {$row_y + 2 * $height}]]} {
      return [list $row_x $first_row $second_row]
    }
  }
  error "spare place: no free site for a group near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

# ANCHORS
# Each region is cut into equal cells no wider or taller than its pitch,
# with a group at the centre of each. The north band holds three quarters of
# the logic, the whole data path from the converter to the AXI master and
# the panel side, so it gets the finer pitch.
set anchors {}
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set pitch [expr {($name eq "north" ? 20.0 : 25.0) * $dbu}]
  set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
  set lines [expr {int(ceil(($y1 - $y0) / $pitch))}]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend anchors [list $name \
        [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]]
    }
  }
}

# PLACE AND TIE
set def_orient {R0 N MX FS MY FN R180 S}
set record [open $::env(REPORTS_DIR)/spare_sites.txt w]
puts $record "# group region anchor_x anchor_y instance master x y orient (um)"
set group 0
foreach anchor $anchors {
  lassign $anchor region anchor_x anchor_y
  lassign [spare_site $anchor_x $anchor_y $group_width $row_height $site_width $core] group_x first_row second_row
  set prefix [format spare%02d $group]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set count [dict create]
  foreach cells $spare_rows row [list $first_row $second_row] {
    set x $group_x
    set y [[$row getBBox] yMin]
    foreach cell $cells {
      set master [$db findMaster ${cell}_$spare_flavour]
      dict incr count $cell
      set name ${prefix}_[string tolower $cell]_[dict get $count $cell]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          if {$cell eq "TIELOx1"} {
            $iterm connect $low
          } elseif {$cell eq "TIEHIx1"} {
            $iterm connect $high
          }
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [expr {$cell in $spare_high_inputs ? $high : $low}]
        }
      }
      if {![string match SDF* $cell]} {
        $inst setDoNotTouch 1
      }
      puts $record [format "%s %s %.3f %.3f %s %s %.3f %.3f %s" $prefix $region \
        [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}] $name [$master getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [string map $def_orient [$inst getOrient]]]
      set x [expr {$x + [$master getWidth]}]
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  lappend ::spare_taken [list $group_x [[$first_row getBBox] yMin] [expr {$group_x + $group_width}] \
    [expr {[[$first_row getBBox] yMin] + 2 * $row_height}]]
  incr group
}
close $record
global_connect
puts "spare place: $group groups of [llength [concat {*}$spare_rows]] cells in [llength $regions] regions"
