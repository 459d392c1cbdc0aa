# Damages: design.def
# Expected: spare check: FAIL spare00_tielox1_1/L (spare00) drives u_core.state_q/D on net spare00_low, which is not a recorded spare cell
s/ ( u_core.state_q D )//
s/^\(    - spare00_low ( spare00_tielox1_1 L )\)/\1 ( u_core.state_q D )/
