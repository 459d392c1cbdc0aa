# Damages: write_buffer.sv
# frame queue assertion bound at four
s/^\(    !(frame_push && frame_count == 3'd\)5\( && !frame_pop));\)/\14\2/
