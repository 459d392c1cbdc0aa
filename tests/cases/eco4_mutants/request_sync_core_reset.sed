# Damages: settings_cdc.sv
# request synchronizer reset by rst_core_n again
s/^\(    .rst_n (\)1'b1),/\1core_rst_n),/
