# Damages: settings_cdc.sv
# acknowledge cleared by rst_core_n again
s/^\(    if (\)\(!request_seen) begin\)/\1!core_rst_n || \2/
