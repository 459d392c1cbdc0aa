set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# GRID
# x on the site grid; y on both the row grid and the M4 track grid, since
# every macro pin is on M4 at a multiple of 0.048 um from the macro's origin.
set site_width 0.054
set y_step 2.16

proc snap_up {value origin step} {
  set steps [expr {ceil(($value - $origin) / $step - 1e-6)}]
  return [expr {$origin + $steps * $step}]
}

proc macros_of {block master_name count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "macro place: found [llength $found] $master_name, expected $count"
  }
  return [lsort -dictionary $found]
}

# Pairs in a row from x = 0: the left macro is mirrored so that its pins
# face right, across the channel, to the pins of the right one. Pairs stand
# back to back 0.1 um apart, because the router takes the macros'
# obstructions for wide metal, which needs 0.072 um of spacing. Returns
# {name x orientation} triples and the row's width.
proc pair_row {names width channel site_width} {
  set cursor 0.0
  set placements {}
  foreach {left right} $names {
    lappend placements [list $left $cursor MY]
    set cursor [snap_up [expr {$cursor + $width + $channel}] 0.0 $site_width]
    lappend placements [list $right $cursor R0]
    set end [expr {$cursor + $width}]
    set cursor [snap_up [expr {$end + 0.1}] 0.0 $site_width]
  }
  return [list $placements $end]
}

proc place_row {placements x_origin y} {
  foreach placement $placements {
    lassign $placement name x orientation
    place_macro -macro_name $name -location [list [expr {$x_origin + $x}] $y] -orientation $orientation
  }
}

# Channel between the pin edges of a pair. With the 0.54 um row halo on
# each side its rows are 14.04 um wide, the least that still gets taps.
set channel 15.12

# BANKS
# One row south of the centre, so that the wide drain path north has room.
# Each pair's channel holds its write registers and first read mux. A south
# band of 8.64 um holds part of the register port and scan logic.
set banks [macros_of $block fakeram_256x128 8]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
lassign [pair_row $banks $bank_width $channel $site_width] bank_row bank_row_width
set bank_y [snap_up [expr {$core_y0 + 8.64}] 0.0 $y_step]

# The row is centred where both sides keep rows of 14 um or more. Where they
# cannot, it stands flush with the east edge, leaving the west side, with
# the blender's input logic, as wide as it can be.
set sides [expr {$core_x1 - $core_x0 - $bank_row_width}]
set side_rows [expr {$sides / 2.0 - $::env(MACRO_ROWS_HALO_X)}]
if {$side_rows >= 14.0} {
  set bank_x [snap_up [expr {$core_x0 + $sides / 2.0}] $core_x0 $site_width]
} else {
  set bank_x [expr {$core_x0 + floor(($core_x1 - $bank_row_width - $core_x0) / $site_width + 1e-6) * $site_width}]
}
place_row $bank_row $bank_x $bank_y

# DRAIN FIFO
# Two pairs north of the banks, pins facing the select logic. The 12.96 um
# between them holds the bank select, the tile reorder and the FIFO write
# register; the AXI master takes the strip to the north edge.
set drain [macros_of $block fakeregfile_64x64 4]
set drain_master [[$block findInst [lindex $drain 0]] getMaster]
set drain_width [expr {[$drain_master getWidth] / double($dbu)}]
lassign [pair_row $drain $drain_width $channel $site_width] drain_row drain_row_width
set drain_x [snap_up [expr {$core_x0 + ($core_x1 - $core_x0 - $drain_row_width) / 2.0}] $core_x0 $site_width]
set drain_y [snap_up [expr {$bank_y + $bank_height + 12.96}] 0.0 $y_step]
place_row $drain_row $drain_x $drain_y

# PANEL FIFO
# On the east edge at the height of the drain FIFO, pins facing west.
set panel [macros_of $block fakeregfile_128x64 1]
set panel_master [[$block findInst $panel] getMaster]
set panel_width [expr {[$panel_master getWidth] / double($dbu)}]
set panel_x [expr {$core_x0 + floor(($core_x1 - $panel_width - $core_x0) / $site_width + 1e-6) * $site_width}]
place_macro -macro_name $panel -location [list $panel_x $drain_y] -orientation R0

# CHECK
foreach name [concat $banks $drain $panel] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "macro place: $name lies outside the core"
  }
  $inst setPlacementStatus FIRM
  puts [format "macro place: %-40s %-8s %8.3f %8.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
