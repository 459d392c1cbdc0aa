# Damages: clone.txt
# Without the copy listed, its output is a free state and out_q's cone differs.
# Expected: eco cones: FAIL 1 sinks differ after the edits
/^spare00_sdfhx1_1=req_q$/d
