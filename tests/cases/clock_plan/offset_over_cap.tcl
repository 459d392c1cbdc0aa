# A bank offset above the 150 ps cap.
# Expected: clock plan: FAIL banks is planned 160 ps early, more than 150.0 ps
dict set clock_plan banks offset 160
