# Damages: start.def
# Expected: def compare: FAIL section SPECIALNETS differs from the start
# Expected: shapes gone from M5, such as wire
s/NEW M5 240 + SHAPE STRIPE ( 4000 500 ) ( 4000 9500 )/NEW M5 240 + SHAPE STRIPE ( 4000 500 ) ( 4000 9000 )/
