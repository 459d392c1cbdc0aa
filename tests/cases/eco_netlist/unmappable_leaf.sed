# Damages: new.v
# Expected: eco netlist: FAIL 1 leaves cannot be mapped
# Expected: u_write_buffer.u_admission.writing_q$_SDFF_PP0_/QN maps to no register of the start database
s/u_admission\.writing\$/u_admission.writing_q$/
