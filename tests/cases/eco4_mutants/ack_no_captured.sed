# Damages: settings_cdc.sv
# acknowledge without captured_q
s/^\(    end else if (take\) && captured_q) begin/\1) begin/
