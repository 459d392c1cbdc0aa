# Damages: sites.txt
# Expected: spare check: FAIL region north has 0 groups, the plan 1
# Expected: spare check: FAIL region south has 2 groups, the plan 1
s/^\(spare01\) north /\1 south /
