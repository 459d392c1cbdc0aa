# Damages: revision.lef
# Expected: lef compare: FAIL
# Expected: pin rst_n has no PORT shape
/PIN rst_n/,/END rst_n/{/RECT/d;}
