# Damages: revision.lef
# Expected: lef compare: FAIL pin clk layers are M7, the reference's M5
/PIN clk/,/END clk/s/LAYER M5 ;/LAYER M7 ;/
