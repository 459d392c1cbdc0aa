# Damages: pixel_packer.sv
# Expected: lockstep test=workload,seed=1 init=zeros: FAIL (
# Expected: lockstep test=tile_change,seed=1 init=ones: FAIL (
# The clock gate of the packed word's top lane never opens.
s/^    assign lane_load = !rst_n | (take & lane_hit);/    assign lane_load = (lane == 3) ? 1'b0 : !rst_n | (take \& lane_hit);/
