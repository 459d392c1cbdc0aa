# Damages: revision.lef
# Expected: lef compare: FAIL pin irq is missing
/PIN irq/,/END irq/d
