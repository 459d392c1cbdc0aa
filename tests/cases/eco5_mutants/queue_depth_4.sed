# Damages: write_buffer.sv
# frame queue of four entries
s/^\(    .DEPTH (\)5)/\14)/
