# The second bank turned to face away from its channel, and bl_ready moved
# from the west edge to the east edge.
# Expected: do not face each other
# Expected: bl_ready is not on the west edge
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [list $inst [[$inst getBBox] xMin]]
  }
}
set bank [lindex [lsort -integer -index 1 $banks] 1 0]
set left [[$bank getBBox] xMin]
$bank setPlacementStatus PLACED
$bank setOrient MY
lassign [$bank getLocation] x y
$bank setLocation [expr {$x + $left - [[$bank getBBox] xMin]}] $y
$bank setPlacementStatus FIRM

set pin [lindex [[$block findBTerm bl_ready] getBPins] 0]
set pin_box [lindex [$pin getBoxes] 0]
set layer [$pin_box getTechLayer]
set height [expr {[$pin_box yMax] - [$pin_box yMin]}]
set width [expr {[$pin_box xMax] - [$pin_box xMin]}]
set bottom [$pin_box yMin]
set die [$block getDieArea]
odb::dbBox_destroy $pin_box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] [expr {$bottom + $height}]
