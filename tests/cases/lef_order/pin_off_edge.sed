# Damages: revision.lef
# Expected: lef compare: FAIL
# Expected: pin data_out[1] lies on no edge
/PIN data_out\[1\]/,/END data_out\[1\]/s/RECT  19.896 9.303 19.98 9.327 ;/RECT  18.896 9.303 18.98 9.327 ;/
