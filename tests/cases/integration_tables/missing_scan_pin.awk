# The layout has lost the scan_out[3] pin.
# Input: def
# Expected: integration tables: FAIL scan_out[3] of chain 3 is not a pin of the layout
/^PINS [0-9]+ ;/ { $2 = $2 - 1 }
$1 == "-" && $2 == "scan_out[3]" { skip = 1 }
skip { if (/;[ \t]*$/) skip = 0; next }
{ print }
