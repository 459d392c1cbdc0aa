# Damages: design.def
# Expected: spare check: FAIL spare00_invx2_1/Y (spare00) is on net _002_, but spare outputs must be left open
s/^\(    - _002_ ( _102_ Y )\)/\1 ( spare00_invx2_1 Y )/
