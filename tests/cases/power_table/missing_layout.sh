# The folder holds no layout database.
# Expected: power table: FAIL cannot read
# Expected: run/layout/final.odb: no such file
rm run/layout/final.odb
