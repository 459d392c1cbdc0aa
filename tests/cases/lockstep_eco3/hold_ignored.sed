# Damages: pixel_input.sv
# Expected: lockstep_eco3 test=reset_sweep,seed=1 init=zeros: FAIL (first other difference bl_ready (not low under the hold) at
# Expected: lockstep_eco3 test=reset_sweep,seed=1 init=ones: FAIL (first other difference bl_ready (not low under the hold) at
# The panel clear hold is still computed but no longer reaches bl_ready, as in release 2.2.
s/^    end else if ((recovering != 2'b00) | panel_hold) begin$/    end else if (recovering != 2'b00) begin/
