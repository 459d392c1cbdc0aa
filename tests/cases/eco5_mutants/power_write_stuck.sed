# Damages: flop_fifo.sv
# write index of power-of-two depths never moves
s/^\(    assign write_next = write_index\) + 1'b1;/\1;/
