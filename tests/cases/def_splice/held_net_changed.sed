# Damages: patched.def
# Expected: def compare: FAIL 1 nets outside the list differ from the start, such as in (its entry differs)
s/NEW M2 ( 1200 1250 ) ( 2450 \* )/NEW M2 ( 1200 1250 ) ( 2504 * )/
