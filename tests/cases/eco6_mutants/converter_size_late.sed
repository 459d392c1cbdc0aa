# Damages: color_converter.sv
# word size marker not carried, the last stage reads the settings
s/^  assign out_half = half\[4\];/  assign out_half = half[0];/
