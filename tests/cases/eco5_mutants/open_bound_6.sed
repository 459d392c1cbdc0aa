# Damages: open_frames.sv
# open frames assertion bound at six
# Survives: no case leaves six frames open at a frame start, since the drain FIFO fills no later than the descriptor FIFO even with bursts of 128 bytes
s/^\(    !(open_count == 3'd\)7\( && accept && !cut && !last_written));\)/\16\2/
