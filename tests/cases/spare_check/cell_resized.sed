# Damages: design.def
# Expected: spare check: FAIL spare01_bufx8_1 (spare01) is BUFx6f_ASAP7_75t_L, the record BUFx8_ASAP7_75t_L
s/^\(    - spare01_bufx8_1 \)BUFx8_ASAP7_75t_L/\1BUFx6f_ASAP7_75t_L/
