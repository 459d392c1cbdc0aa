# Damages: pixel_input.sv
# Expected: lockstep test=workload,seed=1 init=zeros: FAIL (
# Expected: lockstep test=formats,seed=1 init=ones: FAIL (
# Expected: lockstep test=settings,seed=1 init=zeros: FAIL (
# The frame settings' clock gate opens one cycle after the frame start that takes pending settings.
/^  clock_gate u_settings_gate (/i\
  logic settings_load_late;\
\
  always_ff @(posedge clk) begin\
    settings_load_late <= settings_load;\
  end\

/^  clock_gate u_settings_gate (/,/^  );/s/\.en      (settings_load)/.en      (settings_load_late)/
