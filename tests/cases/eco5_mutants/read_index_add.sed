# Damages: flop_fifo.sv
# read index incremented without the wrap
s/^\(        read_index <= \)read_next;/\1read_index + 1'b1;/
