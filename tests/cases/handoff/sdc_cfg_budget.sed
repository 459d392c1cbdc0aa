# The register port's budget drops from 2.25 to 2.2 ns in the resolved constraints.
# Damages: dipladenia_wb_func_slow.sdc
# Expected: handoff check: FAIL port timing views func slow cfg_
s/^\(set_port_delays \[get_ports cfg_\*\] .*\) 2250$/\1 2200/
