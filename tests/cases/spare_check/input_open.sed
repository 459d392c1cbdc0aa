# Damages: design.def
# Expected: spare check: FAIL spare01_aoi22x1_1/B2 (spare01) is on no net
s/ ( spare01_aoi22x1_1 B2 )//
