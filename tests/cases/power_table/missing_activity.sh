# The folder holds no activity file.
# Expected: power table: FAIL cannot read
# Expected: run/activity/activity.tcl
rm run/activity/activity.tcl
