# A bank moved by one nanometre, off the site grid.
# Expected: off the placement grid
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 1}] $y
    $inst setPlacementStatus FIRM
    break
  }
}
