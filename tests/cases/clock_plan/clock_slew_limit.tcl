# A clock slew limit of 20 ps, which the trees pass at the slow corner.
# Expected: clock plan: FAIL clk_core clock slew is over 20.0 ps
set_max_transition -clock_path 20 [all_clocks]
