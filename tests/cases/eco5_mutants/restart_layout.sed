# Damages: frame_admission.sv
# restart for a layout change only
s/^\(  assign restart = accept & \)(layout_change | no_word);/\1layout_change;/
