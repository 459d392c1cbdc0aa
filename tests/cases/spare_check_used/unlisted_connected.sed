# Damages: design.def
# A spare that the list does not name is joined to the design.
# Expected: spare01_nor2x1_1/A (spare01) is on net u_core.state_n, driven by u_core.state_q/QN, not by a tie cell of spare01
s/ ( spare01_nor2x1_1 A ) / /
s/( _101_ A ) ( spare00_nand2x1_1 A )/( _101_ A ) ( spare00_nand2x1_1 A ) ( spare01_nor2x1_1 A )/
