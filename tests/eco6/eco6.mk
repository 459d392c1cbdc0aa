# RELEASE 2.6 TESTS
# The restart test with a live frame and release 2.5's tests on release 2.6's sources and on mutants of
# its new logic, and the restart test on release 2.5's RTL with release 2.6's bench and model, where it
# must report the bursts that release 2.5 writes outside every frame. Builds go to build/eco6_tb.
ECO6_PATCHES     ?= $(ECO5_PATCHES) $(sort $(wildcard eco/eco6/*.patch))
ECO6_RTL_PATCHES ?= $(ECO5_PATCHES)
ECO6_BENCH       ?= build/eco6_tb
ECO6_SEEDS       ?= 1 2 3

.PHONY: test-eco6 test-eco6-strict test-eco6-loss test-eco6-mutants

test-eco6:
	ECO6_PATCHES="$(ECO6_PATCHES)" ECO6_SEEDS="$(ECO6_SEEDS)" \
	  sh tests/eco6/eco6.sh pass $(ECO6_BENCH)/eco6

# The live frame held to no wait at all: fails on the one-cycle lag of the ready selection, a listed
# miss outside CI.
test-eco6-strict:
	ECO6_PATCHES="$(ECO6_PATCHES)" ECO6_SEEDS="$(ECO6_SEEDS)" \
	  sh tests/eco6/eco6.sh strict $(ECO6_BENCH)/eco6_strict

test-eco6-loss:
	ECO6_PATCHES="$(ECO6_PATCHES)" ECO6_RTL_PATCHES="$(ECO6_RTL_PATCHES)" ECO6_SEEDS="$(ECO6_SEEDS)" \
	  sh tests/eco6/eco6.sh loss $(ECO6_BENCH)/eco6_loss

test-eco6-mutants:
	ECO6_PATCHES="$(ECO6_PATCHES)" ECO6_RTL_PATCHES="$(ECO6_RTL_PATCHES)" \
	  sh tests/eco6/mutants.sh $(ECO6_BENCH)/mutants
