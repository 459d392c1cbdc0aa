# Damages: design.def
# Expected: spare check: FAIL spare01_sdfhx1_2 (spare01) is UNPLACED, not FIXED
s/^\(    - spare01_sdfhx1_2 SDFHx1_ASAP7_75t_L\) + FIXED ( 28350 13230 ) FS ;/\1 + UNPLACED ;/
