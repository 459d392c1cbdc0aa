# Chain 2 is recorded one flop shorter than it is stitched.
# Expected: scan shift: FAIL chain 2
$1 == "2" { $5 = $5 - 1 }
{ print }
