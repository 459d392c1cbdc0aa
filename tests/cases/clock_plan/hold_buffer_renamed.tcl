# One hold buffer has lost the repair's name, so that the buffers by cause
# come one short of the cell mix.
# Expected: clock plan: FAIL hold buffers by cause add up to
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    $inst rename spare_[$inst getName]
    break
  }
}
