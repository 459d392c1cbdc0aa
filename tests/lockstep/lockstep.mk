# LOCKSTEP
# Release 2.0's RTL beside release 2.1's on every run of the locked bench,
# every output compared at every clock edge; the cases damage release 2.1's
# clock gates. Builds go to build/lockstep.
.PHONY: test-lockstep test-lockstep-cases test-ready-bound-lowpower test-ready-bound-netlist

test-lockstep: grade-sources lowpower-sources
	sh tests/lockstep/lockstep.sh

test-lockstep-cases: grade-sources lowpower-sources
	sh tests/lockstep/lockstep_cases.sh

# READY BOUND ON RELEASE 2.1
# The directed test of the bl_ready bound on release 2.1's RTL, undamaged and
# with the failure cases, and on a gate netlist of it, by default the routed
# netlist of the layout's last stage.
READY_BOUND_NETLIST ?= build/flow/results/asap7/dipladenia_wb/lowpower_eco/6_final.v

test-ready-bound-lowpower: lowpower-sources
	READY_BOUND_DESIGN=build/lowpower/design.json READY_BOUND_PLAIN=1 \
	  READY_BOUND_CASES=tests/cases/ready_bound READY_BOUND_BUILD=build/lockstep/ready_bound_lowpower \
	  sh tests/unit/ready_bound_cases.sh

test-ready-bound-netlist:
	READY_BOUND_NETLIST=$(READY_BOUND_NETLIST) READY_BOUND_PLAIN=1 \
	  READY_BOUND_CASES=tests/cases/ready_bound_netlist READY_BOUND_BUILD=build/lockstep/ready_bound_netlist \
	  sh tests/unit/ready_bound_cases.sh
