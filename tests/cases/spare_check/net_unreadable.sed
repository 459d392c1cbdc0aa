# Damages: design.def
# Expected: net spare01_low has 'spare01_oai22x1_1' where a connection belongs
# Expected: spare check: FAIL 1 faults
s/( spare01_oai22x1_1 B1 )/spare01_oai22x1_1 B1 )/
