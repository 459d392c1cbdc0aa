# Damages: design.def
# Expected: spare check: FAIL spare00_nand2x1_2/B (spare00) is on net _001_, driven by _101_/Y, not by a tie cell of spare00
/^    - spare00_high /s/ ( spare00_nand2x1_2 B )//
s/^\(    - _001_ ( _101_ Y ) ( _102_ A )\)/\1 ( spare00_nand2x1_2 B )/
