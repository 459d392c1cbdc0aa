# Damages: flop_fifo.sv
# read index of power-of-two depths never moves
s/^\(    assign read_next = read_index\) + 1'b1;/\1;/
