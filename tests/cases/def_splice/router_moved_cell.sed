# Damages: routed.def
# Expected: def splice: FAIL the routed DEF's components differ from the patched DEF's
s/- spare_nand NAND2x1_ASAP7_75t_L + PLACED ( 5000 1080 ) N/- spare_nand NAND2x1_ASAP7_75t_L + PLACED ( 5054 1080 ) N/
