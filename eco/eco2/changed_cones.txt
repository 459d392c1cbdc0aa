# Next-state cones that the release 1.3 RTL changes against release 1.2's layout:
# the two ID read bits.
u_register_port.rdata_q[0]/D
u_register_port.rdata_q[1]/D
