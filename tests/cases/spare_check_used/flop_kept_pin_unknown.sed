# Damages: used.txt
# The list keeps a pin that the cell does not have.
# Expected: spare00_sdfhx1_1 (spare00, used) has no pin SX to keep on its tie
s/^spare00_sdfhx1_1 SE SI$/spare00_sdfhx1_1 SE SI SX/
