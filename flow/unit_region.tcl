# Placement trial hook (PRE_GLOBAL_PLACE_TCL): holds one unit's cells inside
# a box during global placement alone, so that a trial measures what guiding
# the placer gains. UNIT_REGION is "PREFIX,X0,Y0,X1,Y1", the box in um
# (commas, since the flow passes the variable on to make unquoted).
# flow/unit_region_release.tcl takes the box off again after global
# placement, so that repair buffers and legalisation see no fence.
set unit_fields [split $::env(UNIT_REGION) ,]
if {[llength $unit_fields] != 5} {
  error "unit region: UNIT_REGION must be PREFIX,X0,Y0,X1,Y1, not '$::env(UNIT_REGION)'"
}
lassign $unit_fields unit_prefix x0 y0 x1 y1
set unit_block [ord::get_db_block]
set unit_dbu [$unit_block getDbUnitsPerMicron]
set unit_region [odb::dbRegion_create $unit_block unit_region]
odb::dbBox_create $unit_region [expr {round($x0 * $unit_dbu)}] [expr {round($y0 * $unit_dbu)}] \
  [expr {round($x1 * $unit_dbu)}] [expr {round($y1 * $unit_dbu)}]
set unit_group [odb::dbGroup_create $unit_region unit_region]
set unit_count 0
set unit_area 0.0
foreach inst [$unit_block getInsts] {
  if {[string match "${unit_prefix}*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $unit_group addInst $inst
    incr unit_count
    set master [$inst getMaster]
    set unit_area [expr {$unit_area + double([$master getWidth]) * [$master getHeight] / $unit_dbu / $unit_dbu}]
  }
}
if {$unit_count == 0} {
  error "unit region: no cell matches $unit_prefix"
}
set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
puts [format "unit region: %d cells of %s (%.1f um2) held in %.1f %.1f %.1f %.1f (%.0f um2, %.1f%% filled by them)" \
  $unit_count $unit_prefix $unit_area $x0 $y0 $x1 $y1 $box_area [expr {100.0 * $unit_area / $box_area}]]
