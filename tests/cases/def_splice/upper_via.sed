# Damages: routed.def
# Expected: def compare: FAIL 1 shapes new on M5, such as via VIA45 3050 2400 of mid
/NEW M3 ( 3050 2400 ) VIA34/a\
      NEW M4 ( 3050 2400 ) VIA45
