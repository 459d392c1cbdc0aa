# Damages: revision.lef
# Expected: lef compare: FAIL the west edge's pins are in another order: by rising y, place 1 of 2 holds data_in[0] where the reference has data_in[1]
/PIN data_in\[0\]/,/END data_in\[0\]/s/RECT  0 6.198 0.084 6.222 ;/RECT  0 3.093 0.084 3.117 ;/
/PIN data_in\[1\]/,/END data_in\[1\]/s/RECT  0 3.093 0.084 3.117 ;/RECT  0 6.198 0.084 6.222 ;/
