# Damages: frame_admission.sv
# another layout never refused
s/^\(                | (panel_live & (layout_change ? \)!buffer_empty\( : no_word))\)$/\11'b0\2/
