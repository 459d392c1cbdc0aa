# Damages: frame_admission.sv
# token pushed for every word that closes
s/^\(  assign token_push = \)token_word\( | mark | token_flush;\)/\1closes\2/
