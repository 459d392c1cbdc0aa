# Damages: flop_fifo.sv
# Each queue entry's gate opens a cycle after its write.
s/assign entry_write = take & (write_index == INDEX_BITS'(entry));/logic write_late;\
    always_ff @(posedge clk) write_late <= take \& (write_index == INDEX_BITS'(entry));\
    assign entry_write = write_late;/
