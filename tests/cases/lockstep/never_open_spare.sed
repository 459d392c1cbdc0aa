# Damages: drain_fifo.sv
# Expected: lockstep test=workload,seed=1 init=zeros: FAIL (
# Expected: lockstep test=registers,seed=1 init=ones: FAIL (
# The clock gate of the drain FIFO's spare output register never opens for its top quarter.
/^    clock_gate u_spare_gate (/,/^    );/s/\.en      (spare_load)/.en      (slice == 3 ? 1'b0 : spare_load)/
