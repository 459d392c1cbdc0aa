# Damages: used.txt
# The list names a spare that is still tied.
# Expected: spare00_nand2x1_2/A (spare00, used) is on net spare00_high, driven by spare00_tiehix1_1/H, not by one cell of the design
$a spare00_nand2x1_2
