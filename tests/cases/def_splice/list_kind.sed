# Damages: nets.txt
# Expected: def splice: FAIL
# Expected: 'fresh added' is not 'NET new|gained|lost|removed'
s/^fresh new$/fresh added/
