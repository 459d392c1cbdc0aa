# Damages: used.txt
# A used spare flop whose scan pins stay tied, without the list saying so.
# Expected: spare00_sdfhx1_1/SE (spare00, used) is on net spare00_low, driven by spare00_tielox1_1/L, not by one cell of the design
s/^spare00_sdfhx1_1 SE SI$/spare00_sdfhx1_1/
