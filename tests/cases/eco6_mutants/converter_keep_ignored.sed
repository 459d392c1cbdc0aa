# Damages: color_converter.sv
# converter marker ignores the keep
s/^\(      wb\[4:1\] <= \){wb\[3:1\], wb\[0\] & in_keep};/\1wb[3:0];/
