# Damages: clone.txt
# The copy names a register that the target does not hold.
# Expected: eco cones: FAIL clone spare00_sdfhx1_1 copies state_q, which the target does not hold
s/=req_q/=state_q/
