# The constraints set no clock slew limit and the default limit is 20 ps,
# which the trees pass at the slow corner.
# Expected: clock plan: FAIL clk_core clock slew is over 20.0 ps
set ::env(CLOCK_PLAN_SLEW_PS) 20
