# Damages: map.txt
# The spare takes the wrong input.
# Expected: eco cones: FAIL 1 sinks differ after the edits
s/^connect spare00_nand2x1_1 B c$/connect spare00_nand2x1_1 B a/
