# Damages: design.def
# Expected: spare check: FAIL spare00_aoi21x1_1 (spare00) is at (6.750, 4.590) FS, the record (6.750, 4.320) N
s/^\(    - spare00_aoi21x1_1 .*\)( 6750 4320 ) N ;/\1( 6750 4590 ) FS ;/
