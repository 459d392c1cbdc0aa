# The layout database is cut short.
# Expected: power table: FAIL reading
# Expected: run/layout/final.odb failed
head -c 20000 run/layout/final.odb > cut.odb
mv cut.odb run/layout/final.odb
