# Damages: occupancy_counter.sv
# Expected: ready_bound linear_floor: FAIL
# Expected: ready_bound tile_floor: FAIL (worst delay 5 cycles, worst 5 beats
# Expected: ready_bound linear_mid: PASS (worst delay 3 cycles, worst 3 beats
s/12'd3\b/12'd1/g
