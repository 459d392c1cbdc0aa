# The plan asks 60 ps less of the blender port group than the tree gives.
# Expected: clock plan: FAIL blender_ports is
dict set clock_plan blender_ports offset [expr {[dict get $clock_plan blender_ports offset] - 60}]
