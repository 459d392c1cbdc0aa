# Placement trial hook (POST_GLOBAL_PLACE_TCL): takes the box of
# flow/unit_region.tcl off after global placement, then runs the hook that
# the layout runs there (UNIT_REGION_NEXT).
set unit_block [ord::get_db_block]
set unit_region [$unit_block findRegion unit_region]
if {$unit_region eq "NULL" || $unit_region eq ""} {
  error "unit region: no region unit_region to release"
}
set unit_group [$unit_block findGroup unit_region]
if {$unit_group ne "NULL" && $unit_group ne ""} {
  odb::dbGroup_destroy $unit_group
}
odb::dbRegion_destroy $unit_region
puts "unit region: released after global placement"
source $::env(UNIT_REGION_NEXT)
