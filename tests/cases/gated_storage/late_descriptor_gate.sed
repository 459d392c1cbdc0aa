# Damages: descriptor_fifo.sv
# Each descriptor entry's gate opens a cycle after its write.
s/assign entry_write = write & (write_binary\[3:0\] == 4'(entry));/logic write_late;\
    always_ff @(posedge wr_clk) write_late <= write \& (write_binary[3:0] == 4'(entry));\
    assign entry_write = write_late;/
