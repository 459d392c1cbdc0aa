# RELEASE 2.7 TESTS
# The restart test on an empty buffer and release 2.6's tests on release 2.7's sources and on mutants
# of its new logic, and the restart test on release 2.6's RTL with release 2.7's bench and model,
# where it must report the live frame that release 2.6 refuses. Builds go to build/eco7_tb.
ECO7_PATCHES     ?= $(ECO6_PATCHES) $(sort $(wildcard eco/eco7/*.patch))
ECO7_RTL_PATCHES ?= $(ECO6_PATCHES)
ECO7_BENCH       ?= build/eco7_tb
ECO7_SEEDS       ?= 1 2 3

.PHONY: test-eco7 test-eco7-loss test-eco7-mutants

test-eco7:
	ECO7_PATCHES="$(ECO7_PATCHES)" ECO7_SEEDS="$(ECO7_SEEDS)" \
	  sh tests/eco7/eco7.sh pass $(ECO7_BENCH)/eco7

test-eco7-loss:
	ECO7_PATCHES="$(ECO7_PATCHES)" ECO7_RTL_PATCHES="$(ECO7_RTL_PATCHES)" ECO7_SEEDS="$(ECO7_SEEDS)" \
	  sh tests/eco7/eco7.sh loss $(ECO7_BENCH)/eco7_loss

test-eco7-mutants:
	ECO7_PATCHES="$(ECO7_PATCHES)" ECO7_RTL_PATCHES="$(ECO7_RTL_PATCHES)" \
	  sh tests/eco7/mutants.sh $(ECO7_BENCH)/mutants
