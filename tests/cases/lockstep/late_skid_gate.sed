# Damages: axi_write_master.sv
# Expected: lockstep test=formats,seed=1 init=zeros: FAIL (
# Expected: lockstep test=axi_errors,seed=1 init=ones: FAIL (
# Expected: lockstep test=settings,seed=1 init=zeros: FAIL (
# The clock gate of the W skid register's lowest quarter opens one cycle after the beat it holds.
/^  assign skid_load = beat_read & !w_open;$/a\
\
  logic skid_load_late;\
\
  always_ff @(posedge clk) begin\
    skid_load_late <= skid_load;\
  end
/^    clock_gate u_skid_gate (/,/^    );/s/\.en      (skid_load)/.en      (slice == 0 ? skid_load_late : skid_load)/
