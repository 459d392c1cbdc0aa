# Damages: frame_admission.sv
# doomed without a layout change
s/^\(  assign doomed = input_start & ((frame_count == 3'd4) | \)(layout_change & !buffer_empty) | \(no_word);\)/\1\2/
