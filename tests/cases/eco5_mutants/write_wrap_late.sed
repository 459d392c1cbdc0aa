# Damages: flop_fifo.sv
# write index wraps one entry late
s/^\(    assign write_next = (write_index == INDEX_BITS'(DEPTH\) - 1)/\1)/
