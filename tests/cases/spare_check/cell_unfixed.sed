# Damages: design.def
# Expected: spare check: FAIL spare00_aoi22x1_1 (spare00) is PLACED, not FIXED
s/^\(    - spare00_aoi22x1_1 AOI22x1_ASAP7_75t_L\) + FIXED /\1 + PLACED /
