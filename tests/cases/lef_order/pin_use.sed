# Damages: revision.lef
# Expected: lef compare: FAIL pin clk use is SIGNAL, the reference's CLOCK
/PIN clk/,/END clk/s/USE CLOCK ;/USE SIGNAL ;/
