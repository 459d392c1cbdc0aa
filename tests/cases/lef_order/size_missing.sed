# Damages: revision.lef
# Expected: lef compare: FAIL
# Expected: macro block_under_test has 0 SIZE statements, not one
/^  SIZE /d
