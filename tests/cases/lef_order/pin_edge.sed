# Damages: revision.lef
# Expected: lef compare: FAIL pin data_in[1] is on the north edge, in the reference on the west edge
/PIN data_in\[1\]/,/END data_in\[1\]/s/RECT  0 3.093 0.084 3.117 ;/RECT  3.093 12.336 3.117 12.42 ;/
