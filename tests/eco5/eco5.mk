# RELEASE 2.5 TESTS
# The ready change and two sets tests on release 2.5's sources and on mutants
# of its new logic, and the ready change test on release 2.4's RTL with
# release 2.5's bench and model, where it must report the frames that release
# 2.4 loses. Builds go to build/eco5_bench.
ECO5_PATCHES ?= $(ECO4_PATCHES) $(sort $(wildcard eco/eco5/*.patch))
ECO5_BENCH   ?= build/eco5_bench
ECO5_SEEDS   ?= 1 2 3

.PHONY: test-eco5 test-eco5-loss test-eco5-mutants

test-eco5:
	ECO5_PATCHES="$(ECO5_PATCHES)" ECO5_SEEDS="$(ECO5_SEEDS)" \
	  sh tests/eco5/eco5.sh pass $(ECO5_BENCH)/eco5

test-eco5-loss:
	ECO5_PATCHES="$(ECO5_PATCHES)" ECO5_RTL_PATCHES="$(ECO4_PATCHES)" ECO5_SEEDS="$(ECO5_SEEDS)" \
	  sh tests/eco5/eco5.sh loss $(ECO5_BENCH)/eco5_loss

test-eco5-mutants:
	ECO5_PATCHES="$(ECO5_PATCHES)" ECO5_RTL_PATCHES="$(ECO4_PATCHES)" \
	  sh tests/eco5/mutants.sh $(ECO5_BENCH)/mutants
