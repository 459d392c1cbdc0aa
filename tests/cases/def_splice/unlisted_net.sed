# Damages: nets.txt
# Expected: def compare: FAIL 1 nets outside the list differ from the start, such as high (its entry differs)
/^high lost$/d
