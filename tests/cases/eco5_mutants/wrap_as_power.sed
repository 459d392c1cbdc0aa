# Damages: flop_fifo.sv
# indices of every depth wrap as a power of two
s/^\(  if (\)DEPTH == (1 << INDEX_BITS)\() begin : g_wrap\)/\11'b1\2/
