# Damages: frame_admission.sv
# word token for every word that closes
s/^\(  assign token_word = closes\) & token_keep;/\1;/
