# Damages: map.txt
# The map names a cell that the layout does not hold.
# Expected: no instance spare00_nand2x1_9
s/^connect spare00_nand2x1_1 Y/connect spare00_nand2x1_9 Y/
