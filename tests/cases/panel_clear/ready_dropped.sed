# Damages: pixel_input.sv
# bl_ready hold dropped
s/^\(    end else if (\)(recovering != 2'b00) | panel_hold) begin/\1recovering != 2'b00) begin/
