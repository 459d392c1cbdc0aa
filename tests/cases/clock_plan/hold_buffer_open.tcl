# The first hold buffer drives nothing, as if its output had been cut in an
# ECO, which also leaves any buffers behind it without a start point.
# Expected: lies on no path from a start point to an endpoint
# Expected: on no traced path
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    [$inst findITerm Y] disconnect
    break
  }
}
