# Damages: frame_admission.sv
# live frame refused for every pending restart
s/^\(                | (panel_live & (\)restart_waits\( | (layout_change ? !buffer_empty : no_word)))\)$/\1restart_pending\2/
