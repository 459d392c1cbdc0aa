# Damages: revision.lef
# Expected: lef compare: FAIL pin data_out[0] is missing
/PIN data_out\[0\]/,/END data_out\[0\]/d
