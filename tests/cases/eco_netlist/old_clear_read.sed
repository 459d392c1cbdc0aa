# Damages: new.v
# Expected: eco netlist: FAIL u_link_clear.fab_clear_req feeds logic outside the copied cones
s/_204_ (\.A(drain_clear_n)/_204_ (.A(clear_req_n)/
