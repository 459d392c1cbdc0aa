# STARTING UTILIZATION
# The outline is sized for this figure: the netlist's cells and macros as
# synthesized, before repair, scan flops and taps, over the core.
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
lassign $::env(CORE_AREA) x0 y0 x1 y1
set utilization [expr {100.0 * $area / $dbu / $dbu / (($x1 - $x0) * ($y1 - $y0))}]
set record [open $::env(REPORTS_DIR)/start_utilization.txt w]
puts $record [format "%.2f" $utilization]
close $record
puts [format "floorplan: cells and macros %.1f um2, starting utilization %.2f%%" \
  [expr {$area / $dbu / $dbu}] $utilization]
