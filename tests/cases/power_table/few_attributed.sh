# The case puts 34 of 41 standard cells in a unit, below the 90 % that release 2.1 needs.
# Arguments: --min-attributed 90
# Expected: power table: FAIL 34 of 41 standard cells (82.9 %) are attributed to a unit, and at least 90 % must be
true
