# Damages: design.def
# A listed spare with an input still on its tie net.
# Expected: spare00_nand2x1_1/B (spare00, used) is on net spare00_high, driven by spare00_tiehix1_1/H, not by one cell of the design
s/ ( spare00_nand2x1_1 B ) / /
s/( spare00_tiehix1_1 H ) /( spare00_tiehix1_1 H ) ( spare00_nand2x1_1 B ) /
