# Damages: design.def
# A listed spare whose output drives nothing.
# Expected: spare00_nand2x1_1/Y (spare00, used) is on no net
s/ ( spare00_nand2x1_1 Y ) / /
