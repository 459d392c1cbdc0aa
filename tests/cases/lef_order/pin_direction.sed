# Damages: revision.lef
# Expected: lef compare: FAIL pin data_out[0] direction is INOUT, the reference's OUTPUT
/PIN data_out\[0\]/,/END data_out\[0\]/s/DIRECTION OUTPUT ;/DIRECTION INOUT ;/
