# Damages: new.v
# Expected: eco netlist: FAIL new register u_open_frames.drain_hold: expected 1 flops
s/u_open_frames\.drain_hold\$/u_open_frames.drain_held$/
