# The grouping run stopped before its end.
# Expected: power table: FAIL
# Expected: power/clocks.log has no SCRIPT FINISHED line
grep -v '^SCRIPT FINISHED$' run/power/clocks.log > cut.log
mv cut.log run/power/clocks.log
