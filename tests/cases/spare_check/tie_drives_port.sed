# Damages: design.def
# Expected: spare check: FAIL spare01_tiehix1_1/H (spare01) drives port data_out on net spare01_high
s/^\(    - data_out \)( PIN data_out ) /\1/
s/^\(    - spare01_high ( spare01_tiehix1_1 H )\)/\1 ( PIN data_out )/
