# Damages: sites.txt
# Expected: spare check: FAIL spare01 has 1 INVx2, the plan 2
# Expected: spare check: FAIL spare01_invx2_2 (INVx2_ASAP7_75t_L) is in the layout but not in the record
/ spare01_invx2_2 /d
