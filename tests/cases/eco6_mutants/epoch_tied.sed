# Damages: write_buffer.sv
# writer epoch tied to zero at admission
s/^\(    \.write_epoch    (\)write_epoch),/\12'd0),/
