# Damages: dipladenia_wb.sv
# port_ready tied low at the top
s/^\(    .port_ready     (\)bl_ready),/\11'b0),/
