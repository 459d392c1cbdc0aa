# Damages: design.def
# Expected: spare check: FAIL _102_ (NAND2x1_ASAP7_75t_L) is
# Expected: from the nearest NAND2x1 (spare01_nand2x1_2), over 20 um
s/^\(    - _102_ .*\)( 18036 9450 ) FS ;/\1( 38016 1350 ) FS ;/
