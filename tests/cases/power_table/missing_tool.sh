# The tool that reads the layout database is not installed.
# Arguments: --openroad no_such_openroad
# Expected: power table: FAIL cannot run no_such_openroad
true
