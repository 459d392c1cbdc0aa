# Damages: map.txt
# The register still reads the old cone.
# Expected: differs: state_q/D
# Expected: eco cones: FAIL 1 sinks differ after the edits
/^connect state_q/d
