# The power of each instance stops at the end of a line, three instances short.
# Expected: power table: FAIL 3 cells of the layout are missing from power/instances.tsv
head -n -3 run/power/instances.tsv > cut.tsv
mv cut.tsv run/power/instances.tsv
