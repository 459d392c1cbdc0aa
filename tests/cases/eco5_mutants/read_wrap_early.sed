# Damages: flop_fifo.sv
# read index wraps one entry early
s/^\(    assign read_next = (read_index == INDEX_BITS'(DEPTH - \)1)/\12)/
