# Damages: design.def
# Expected: spare check: FAIL spare01_xor2x2_1/B (spare01) is on net spare00_low, driven by spare00_tielox1_1/L, not by a tie cell of spare01
# Expected: spare check: FAIL spare00_tielox1_1/L (spare00) drives spare01_xor2x2_1/B of spare01 on net spare00_low
s/ ( spare01_xor2x2_1 B )//
s/^\(    - spare00_low ( spare00_tielox1_1 L )\)/\1 ( spare01_xor2x2_1 B )/
