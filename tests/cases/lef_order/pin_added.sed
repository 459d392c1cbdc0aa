# Damages: revision.lef
# Expected: lef compare: FAIL pin scan_out is not in the reference
/^  OBS/i\
  PIN scan_out\
    DIRECTION OUTPUT ;\
    USE SIGNAL ;\
    PORT\
      LAYER M5 ;\
        RECT  12.408 0 12.432 0.084 ;\
    END\
  END scan_out
