# Chain 6 is recorded without its flop at position 100.
# Input: reports/scan_chain_flops.txt
# Expected: integration tables: FAIL chain 6 has
# Expected: positions in order: no
$1 == "6" && $2 == "100" { next }
{ print }
