# The report has no power check.
# Expected: power table: FAIL
# Expected: report.json has no power check
python3 - <<'EOF'
import json
report = json.load(open("run/report.json"))
del report["checks"]["power"]
json.dump(report, open("run/report.json", "w"), indent=1)
EOF
