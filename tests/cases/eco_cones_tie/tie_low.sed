# Damages: map.txt
# The gate takes the tie low, so the register is always cleared.
# Expected: eco cones: FAIL 1 sinks differ after the edits
s/^connect u1 B high$/connect u1 B low/
