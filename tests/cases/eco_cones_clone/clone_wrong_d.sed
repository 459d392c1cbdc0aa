# Damages: map.txt
# The copy takes another net than the register it copies.
# Expected: eco cones: FAIL clone spare00_sdfhx1_1 does not follow req_q
s/^connect spare00_sdfhx1_1 D n1$/connect spare00_sdfhx1_1 D b/
