# Damages: settings_cdc.sv
# capture without !ack_q
s/^\(  assign capture = request_seen && !captured_q\) && !ack_q;/\1;/
