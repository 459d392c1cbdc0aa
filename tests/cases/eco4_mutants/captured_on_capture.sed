# Damages: settings_cdc.sv
# captured_q from capture, not request_seen
s/^\(      captured_q <= \)request_seen;/\1capture;/
