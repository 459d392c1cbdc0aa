# The blender port group expected 60 ps early at the fast corner, 30 ps short of the layout.
# Expected: clock plan: FAIL blender_ports is
if {![dict exists $clock_plan blender_ports fast_offset]} {
  error "case fast_offset_moved: the plan gives blender_ports no fast offset"
}
dict set clock_plan blender_ports fast_offset 60
