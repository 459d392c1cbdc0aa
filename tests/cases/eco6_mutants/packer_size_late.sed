# Damages: pixel_packer.sv
# word size from the frame settings at the packer again
s/^  assign half_width = in_half;/  assign half_width = (format == FMT_RGB565) | (format == FMT_YCBCR422);/
