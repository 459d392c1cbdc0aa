# Damages: pixel_input.sv
# panel_hold with OR for AND
s/^\(  assign panel_hold = [a-z_]*\) & panel_set;/\1 | panel_set;/
