# Damages: flop_fifo.sv
# write index incremented without the wrap
s/^\(        write_index <= \)write_next;/\1write_index + 1'b1;/
