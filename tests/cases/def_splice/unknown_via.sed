# Damages: routed.def
# Expected: def splice: FAIL
# Expected: via VIA34_WIDE is defined neither in the DEF nor in the LEF
s/NEW M3 ( 5050 2400 ) VIA34/NEW M3 ( 5050 2400 ) VIA34_WIDE/
