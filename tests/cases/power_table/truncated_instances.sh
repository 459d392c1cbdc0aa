# The power of each instance stops in the middle of a line.
# Expected: power table: FAIL
# Expected: power/instances.tsv line 23 cannot be read
head -c 1600 run/power/instances.tsv > cut.tsv
mv cut.tsv run/power/instances.tsv
