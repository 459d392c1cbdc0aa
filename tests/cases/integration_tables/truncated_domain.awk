# The clk_fab line of the func slow run is cut after its mean.
# Input: clock_plan/func_slow.txt
# Expected: integration tables: FAIL
# Expected: func_slow.txt line
# Expected: cannot be read: 'domain clk_fab sinks
$1 == "domain" && $2 == "clk_fab" { $0 = $1 " " $2 " " $3 " " $4 " " $5 " " $6 " " $7 }
{ print }
