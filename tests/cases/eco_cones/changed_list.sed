# Damages: changed.txt
# The changed cones are not those that the plan names.
# Expected: the changed sinks are not those of
s/^state_q\/D$/u3\/A/
