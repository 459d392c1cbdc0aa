# RELEASE 2.4 TESTS
# The queue skid, queue threshold, core reset status and configuration reset
# status tests on release 2.4's sources, and the same tests but the threshold
# test on mutants of its new logic. The queue skid and core reset status tests also
# run on release 2.3's RTL with release 2.4's bench and model, where each must
# see its failure. Builds go to build/eco4_bench.
ECO4_PATCHES ?= $(ECO3_PATCHES) $(sort $(wildcard eco/eco4/*.patch))
ECO4_BENCH   ?= build/eco4_bench
ECO4_SEEDS   ?= 1 2 3

.PHONY: test-eco4 test-eco4-loss

test-eco4:
	ECO4_PATCHES="$(ECO4_PATCHES)" ECO4_SEEDS="$(ECO4_SEEDS)" \
	  sh tests/eco4/eco4.sh pass $(ECO4_BENCH)/eco4

test-eco4-loss:
	ECO4_PATCHES="$(ECO4_PATCHES)" ECO4_RTL_PATCHES="$(ECO3_PATCHES)" ECO4_SEEDS="$(ECO4_SEEDS)" \
	  sh tests/eco4/eco4.sh loss $(ECO4_BENCH)/eco4_loss

.PHONY: test-eco4-mutants

test-eco4-mutants:
	ECO4_PATCHES="$(ECO4_PATCHES)" ECO4_RTL_PATCHES="$(ECO3_PATCHES)" \
	  sh tests/eco4/mutants.sh $(ECO4_BENCH)/mutants
