# Chain 7 is recorded with the opposite parity, as if one flop had a true output.
# Expected: scan shift: FAIL chain 7
$1 == "7" { $6 = 1 - $6 }
{ print }
