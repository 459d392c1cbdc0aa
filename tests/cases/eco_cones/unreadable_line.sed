# Damages: map.txt
# A line that is neither a connection nor a disconnection.
# Expected: cannot read 'join spare00_nand2x1_1 A n2'
s/^connect spare00_nand2x1_1 A n2$/join spare00_nand2x1_1 A n2/
