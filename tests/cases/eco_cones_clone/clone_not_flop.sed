# Damages: clone.txt
# The entry names a spare that is no flop.
# Expected: eco cones: FAIL clone spare00_nor2x1_1 has no D input in the edited start netlist
s/^spare00_sdfhx1_1=req_q$/spare00_nor2x1_1=req_q/
