# Damages: nets.txt
# Expected: def splice: FAIL mid is listed as removed but is in
s/^mid gained$/mid removed/
