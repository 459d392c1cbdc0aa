# Damages: pixel_input.sv
# Expected: lockstep_eco3 test=core_reset_cut,seed=1 init=zeros: FAIL (first other difference bl_ready at
# Expected: lockstep_eco3 test=core_reset_cut,seed=1 init=ones: FAIL (first other difference bl_ready at
# The blender is held in every panel FIFO clear, also while both sets have the panel off.
s/^    end else if ((recovering != 2'b00) | panel_hold) begin$/    end else if ((recovering != 2'b00) | panel_hold | panel_clearing) begin/
