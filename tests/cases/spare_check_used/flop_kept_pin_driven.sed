# Damages: design.def
# A pin that the list keeps on its tie is joined to the design.
# Expected: spare00_sdfhx1_1/SI (spare00, used) is listed as kept on its tie, but is on net u_core.state_n
s/ ( spare00_sdfhx1_1 SI ) / /
s/( spare00_sdfhx1_1 D ) + USE SIGNAL/( spare00_sdfhx1_1 D ) ( spare00_sdfhx1_1 SI ) + USE SIGNAL/
