# A false path to a register that the netlist does not have.
# Expected: matches nothing
lappend ::gate_sdc_files [file join [file dirname [info script]] unmatched_constraint.sdc]
