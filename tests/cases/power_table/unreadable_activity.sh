# An activity line lost its static probability.
# Expected: power table: FAIL
# Expected: activity/activity.tcl line 9 cannot be read
sed -i '9s/ 0.5}$/}/' run/activity/activity.tcl
