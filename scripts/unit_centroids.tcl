# Report: the centre of each unit's cells (units of 150 cells or more) in a
# database given as CENTROID_ODB, from the unit prefix of each cell's name.
# Written for the record of placement trials; a report, not a check.
read_db $::env(CENTROID_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(u_[a-z_]+)} $name -> unit]} continue
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {![info exists n($unit)]} { set n($unit) 0; set sx($unit) 0.0; set sy($unit) 0.0 }
  incr n($unit)
  set sx($unit) [expr {$sx($unit) + $x}]
  set sy($unit) [expr {$sy($unit) + $y}]
}
if {![array size n]} {
  error "unit centroids: no cell of a unit in $::env(CENTROID_ODB)"
}
foreach unit [lsort [array names n]] {
  if {$n($unit) < 150} continue
  puts [format "unit centre: %-22s cells %6d  x %6.1f  y %6.1f um" $unit $n($unit) \
    [expr {$sx($unit) / $n($unit) / $dbu}] [expr {$sy($unit) / $n($unit) / $dbu}]]
}
