# Damages: frame_admission.sv
# no free word never refused
s/^\(                | (panel_live & (layout_change ? !buffer_empty : \)no_word))$/\11'b0))/
