# Damages: revision.lef
# Expected: lef compare: FAIL
# Expected: pins irq and busy sit at the same x 14.196 on the north edge
/PIN busy/,/END busy/s/RECT  16.287 12.336 16.311 12.42 ;/RECT  14.184 12.336 14.208 12.42 ;/
