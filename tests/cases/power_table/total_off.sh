# The total in report.json is 0.01 mW above the instances and the allowance.
# Expected: power table: FAIL the instances' power and the macro allowance add up to 3.6253 mW
# Expected: report.json gives 3.6353 mW
python3 - <<'EOF'
import json
report = json.load(open("run/report.json"))
report["checks"]["power"]["figures"]["power_mw"]["value"] += 0.01
json.dump(report, open("run/report.json", "w"), indent=1)
EOF
