# Damages: used.txt
# A connected spare that the list leaves out is held as an unused one.
# Expected: spare01_invx2_1/A (spare01) is on net _002_, driven by _102_/Y, not by a tie cell of spare01
# Expected: spare01_invx2_1/Y (spare01) is on net eco_fix2, but spare outputs must be left open
/^spare01_invx2_1$/d
