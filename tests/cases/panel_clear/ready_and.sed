# Damages: pixel_input.sv
# bl_ready hold with AND for OR
s/^\(    end else if ((recovering != 2'b00)\) | panel_hold) begin/\1 \& panel_hold) begin/
