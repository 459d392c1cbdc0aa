# Damages: revision.lef
# Expected: lef compare: FAIL
# Expected: pin VDD has no END
/END VDD/,$d
