# PANEL CLEAR HOLD
# The directed test of the panel clear hold on release 2.3's RTL, on
# release 2.2's RTL with release 2.3's bench and model, where it must see a
# panel frame lost, and on mutants of release 2.3's new logic. Builds go to
# build/eco3_bench.
PANEL_CLEAR_BUILD ?= build/eco3_bench
PANEL_CLEAR_SEEDS ?= 1 2 3

.PHONY: test-panel-clear test-panel-clear-loss test-panel-clear-mutants

test-panel-clear:
	PANEL_CLEAR_PATCHES="$(ECO3_PATCHES)" PANEL_CLEAR_SEEDS="$(PANEL_CLEAR_SEEDS)" \
	  sh tests/panel_clear/panel_clear.sh pass $(PANEL_CLEAR_BUILD)/panel_clear

test-panel-clear-loss:
	PANEL_CLEAR_PATCHES="$(ECO3_PATCHES)" PANEL_CLEAR_RTL_PATCHES="$(LOWPOWER_PATCHES)" \
	  PANEL_CLEAR_SEEDS="$(PANEL_CLEAR_SEEDS)" \
	  sh tests/panel_clear/panel_clear.sh loss $(PANEL_CLEAR_BUILD)/panel_clear_loss

test-panel-clear-mutants:
	PANEL_CLEAR_PATCHES="$(ECO3_PATCHES)" PANEL_CLEAR_RTL_PATCHES="$(LOWPOWER_PATCHES)" \
	  sh tests/panel_clear/mutants.sh $(PANEL_CLEAR_BUILD)/panel_clear_mutants
