# Damages: frame_admission.sv
# restart for no free word only
s/^\(  assign restart = accept & \)(layout_change | no_word);/\1no_word;/
