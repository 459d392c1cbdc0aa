# scan_clk moved from the west end to the middle of the south edge.
# Expected: scan_clk is not at the west end of the south edge
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm scan_clk] getBPins] 0]
set pin_box [lindex [$pin getBoxes] 0]
set layer [$pin_box getTechLayer]
set width [expr {[$pin_box xMax] - [$pin_box xMin]}]
set height [expr {[$pin_box yMax] - [$pin_box yMin]}]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_destroy $pin_box
odb::dbBox_create $pin $layer $middle [$die yMin] [expr {$middle + $width}] [expr {[$die yMin] + $height}]
