# Damages: design.def
# Expected: spare check: FAIL spare01_nor2x1_2 (spare01) is missing from the layout
/^    - spare01_nor2x1_2 /d
s/^COMPONENTS 40 ;/COMPONENTS 39 ;/
s/ ( spare01_nor2x1_2 [AB] )//g
