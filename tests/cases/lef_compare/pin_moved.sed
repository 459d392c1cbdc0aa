# Damages: revision.lef
# Expected: lef compare: FAIL pin data_in[0] differs
s/RECT  0 6.468 0.084 6.492 ;/RECT  0 6.516 0.084 6.540 ;/
