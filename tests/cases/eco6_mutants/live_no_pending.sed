# Damages: frame_admission.sv
# live frame not refused for a pending restart
s/^\(                | (panel_live & (\)restart_pending | \((layout_change ? !buffer_empty : no_word)))\)$/\1\2/
