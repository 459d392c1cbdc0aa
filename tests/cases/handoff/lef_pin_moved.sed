# bl_valid moves 1.08 um north along the west edge, five rows away from its DEF place.
# Damages: dipladenia_wb.lef
# Expected: handoff check: FAIL LEF pin bl_valid differs from the DEF in layer or place
/^  PIN bl_valid$/,/^  END bl_valid$/s/RECT .*/RECT  0 106.776 0.084 106.8 ;/
