# Damages: routed.def
# Expected: def splice: FAIL high has other pins in the routed DEF
s/- high ( spare_tie H ) ( spare_nand B ) ( u_load B )/- high ( spare_tie H ) ( spare_nand B )/
