# Damages: start.def
# Expected: def compare: FAIL section COMPONENTS differs from the start
s/- FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 7000 1080 ) N/- FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 7054 1080 ) N/
