# Damages: revision.lef
# Expected: lef compare: FAIL pin clk differs: has 'LAYER M6 ;'
/PIN clk/,/END clk/s/LAYER M5 ;/LAYER M6 ;/
