# Damages: frame_admission.sv
# no free word refused whatever the panel
s/^\(                | \)(panel_live & (layout_change ? !buffer_empty : no_word))$/\1(layout_change ? panel_live \& !buffer_empty : no_word)/
