# Damages: design.def
# Expected: expected ')', read 'FS'
# Expected: spare check: FAIL 1 faults
s/^\(    - spare00_bufx8_1 .*\)( 8316 4050 ) FS ;/\1( 8316 4050 FS ;/
