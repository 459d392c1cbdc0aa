# Damages: routed.def
# Expected: def splice: FAIL fresh has no wiring in the routed DEF
/- fresh ( spare_nand Y ) ( u_far A ) + USE SIGNAL/,/;$/c\
    - fresh ( spare_nand Y ) ( u_far A ) + USE SIGNAL ;
