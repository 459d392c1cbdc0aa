# RELEASE 2.6 LAYOUT
# Release 2.5's RTL with the repair of a live frame start behind a layout
# restart that waits for the buffer to drain, and the ID 0x5742_0206. The
# repair carries each beat's word size and keep mark down the converter in
# five new flops, which spare flops can only give off the scan chains and as
# new clock sinks (doc/eco6_plan.rst), so release 2.6 is laid out anew with
# release 2.2's recipe (flow/area.mk) as release 2.5 was: same outline, pins,
# floorplan, clock plan and last stage, as the flow variants eco6 and
# eco6_eco. The eighth set of patches (eco/eco6/) goes on after release 2.5's
# to a copy, synthesized with unit names at 833 ps.
ECO6_DIR      = build/eco6
ECO6_SRC      = $(ECO6_DIR)/src
ECO6_PATCHES  = $(ECO5_PATCHES) $(sort $(wildcard eco/eco6/*.patch))
ECO6_DESIGN   = $(ECO6_DIR)/design.json
ECO6_NETLIST ?= $(ECO6_DIR)/synth/$(DESIGN).v
ECO6_SDC      = $(ECO6_DIR)/synth/$(DESIGN).sdc
ECO6_SHIFT_SDC = $(ECO6_DIR)/synth/$(DESIGN)_shift.sdc
ECO6_FILES    = python3 -c 'import json; print(" ".join(json.load(open("$(ECO6_DESIGN)"))["files"]))'

.PHONY: eco6-sources eco6-synth eco6-function

eco6-sources: $(ECO6_DESIGN)

$(ECO6_DESIGN): $(ECO6_PATCHES) $(ECO1_LOCKED) scripts/eco_design.py
	rm -rf $(ECO6_SRC).new
	mkdir -p $(ECO6_SRC).new $(ECO6_SRC)
	cp -r rtl tb model models design.json $(ECO6_SRC).new/
	for patch in $(ECO6_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO6_SRC).new < $$patch || exit 1; \
	done
	rsync -rc --delete $(ECO6_SRC).new/ $(ECO6_SRC)/
	rm -rf $(ECO6_SRC).new
	python3 scripts/eco_design.py $(ECO6_SRC)/design.json $(ECO6_SRC) > $@.partial
	mv $@.partial $@

eco6-synth: $(ECO6_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO6_DIR)/synth SYNTH_FILES="$$($(ECO6_FILES))" \
	  SYNTH_FUNC_SDC=$(GRADE_SDC) SYNTH_UNIT_NAMES=1 NETLIST=$(ECO6_NETLIST)

# The function checks of release 2.6's configuration, which CI runs.
eco6-function: $(ECO6_DESIGN)
	signoff run signoff/$(DESIGN)_eco6.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/eco6_function

# The layout: release 2.2's targets with release 2.6's netlist and constraints
# in variants of their own.
ECO6_VARIANT     = eco6
ECO6_ECO_VARIANT = eco6_eco
ECO6_AREA_ARGS   = AREA_VARIANT=$(ECO6_VARIANT) AREA_ECO_VARIANT=$(ECO6_ECO_VARIANT) \
  LOWPOWER_NETLIST=$(ECO6_NETLIST) AREA_FLOW_SDC=$(ECO6_SDC) AREA_SHIFT_SDC=$(ECO6_SHIFT_SDC) \
  AREA_ECO_EXTRA=ECO_CLOCK_SLEW_PS=$(ECO6_CLOCK_SLEW)
# The last stage gives a tree buffer the next drive where a clock pin of its
# net reads over 55 ps at SS on the routed parasitics (flow/clock_slew.tcl),
# as in release 2.5.
ECO6_CLOCK_SLEW  = 55
ECO6_RESULTS     = $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(ECO6_VARIANT)
ECO6_REPORTS     = $(abspath $(FLOW_WORK))/reports/asap7/$(DESIGN)/$(ECO6_VARIANT)
ECO6_LOGS        = $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/$(ECO6_VARIANT)
ECO6_ECO_RESULTS = $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(ECO6_ECO_VARIANT)
ECO6_ECO_LOGS    = $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/$(ECO6_ECO_VARIANT)

.PHONY: eco6-layout eco6-place eco6-last-stage eco6-grt eco6-place-report eco6-final-report
eco6-layout: eco6-synth
	$(MAKE) --no-print-directory area-layout $(ECO6_AREA_ARGS)

# Placement and global route alone, where the layout is judged first.
eco6-place: eco6-synth
	$(MAKE) --no-print-directory area-place $(ECO6_AREA_ARGS)

# The last stage alone, on the kept layout.
eco6-last-stage:
	$(MAKE) --no-print-directory area-last-stage $(ECO6_AREA_ARGS)

eco6-grt: eco6-synth
	$(MAKE) --no-print-directory area-grt $(ECO6_AREA_ARGS)

eco6-place-report:
	$(MAKE) --no-print-directory area-place-report $(ECO6_AREA_ARGS)

eco6-final-report:
	$(MAKE) --no-print-directory area-final-report $(ECO6_AREA_ARGS)

# RELEASE 2.6 PARTS
# Release 2.2's parts on release 2.6's layout: the sign-off configuration,
# the own checks (the floorplan check on the new placement among them), the
# tables, the hand-off views and their read-back, the LEF comparison with
# release 1.0's pins by edge and order, the ready bound on the final netlist,
# the power table and the picture.
ECO6_HANDOFF  = build/handoff_eco6
ECO6_OWN_DIR  = build/own_eco6
ECO6_OWN_ARGS = OWN_VARIANT=$(ECO6_ECO_VARIANT) OWN_DIR=$(ECO6_OWN_DIR) OWN_REPORTS=$(ECO6_REPORTS) \
  OWN_LOGS="$(ECO6_LOGS) $(ECO6_ECO_LOGS)" SCAN_SHIFT_CHAINS=$(ECO6_REPORTS)/scan_chains.txt \
  CLOCK_PLAN_TABLE=doc/clock_plan_table_eco6.rst CLOCK_PLAN_SCHEDULE=$(AREA_CLOCK_PLAN) \
  CLOCK_PLAN_FUNC_SDC=$(GRADE_SDC)
ECO6_HANDOFF_ARGS = HANDOFF_VARIANT=$(ECO6_ECO_VARIANT) HANDOFF_DIR=$(ECO6_HANDOFF) \
  FLOW_SDC=$(ECO6_SDC) SHIFT_SDC=$(ECO6_SHIFT_SDC) NETLIST=$(ECO6_NETLIST)
POWER_TABLE_ECO6       ?= build/signoff/$(DESIGN)_eco6
POWER_TABLE_ECO6_LABEL ?=

.PHONY: eco6 eco6-signoff-check eco6-own-checks eco6-own-block eco6-spare-check eco6-check-floorplan \
        eco6-integration-tables eco6-handoff eco6-handoff-check eco6-lef-check eco6-ready-bound-netlist \
        eco6-image power-table-eco6

eco6-signoff-check:
	signoff run signoff/$(DESIGN)_eco6.toml -v

eco6-own-checks: $(ECO6_DESIGN)
	$(call own_run_all,eco6-own-block eco6-spare-check eco6-check-floorplan,eco6 own checks)

eco6-own-block:
	$(MAKE) --no-print-directory own-checks $(ECO6_OWN_ARGS) OWN_RTL="$$($(ECO6_FILES))"

eco6-spare-check:
	$(MAKE) --no-print-directory spare-check SPARE_CHECK_DEF=$(ECO6_ECO_RESULTS)/6_final.def \
	  SPARE_CHECK_SITES=$(ECO6_REPORTS)/spare_sites.txt SPARE_CHECK_OUT=$(ECO6_OWN_DIR)/spare_check.txt

eco6-check-floorplan:
	$(MAKE) --no-print-directory area-check-floorplan $(ECO6_AREA_ARGS) \
	  AREA_PLACED_DEF=$(abspath $(FLOW_WORK))/$(DESIGN).eco6_placed.def \
	  AREA_PLACED_NETLIST=$(abspath $(FLOW_WORK))/$(DESIGN).eco6_placed.v

eco6-integration-tables:
	$(MAKE) --no-print-directory integration-tables $(ECO6_OWN_ARGS) INTEGRATION_REPORTS=$(ECO6_REPORTS) \
	  INTEGRATION_TABLES=doc/integration_tables_eco6.rst

eco6-handoff:
	$(MAKE) --no-print-directory handoff $(ECO6_HANDOFF_ARGS)

eco6-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(ECO6_HANDOFF_ARGS) \
	  HANDOFF_SIGNOFF_REPORT=build/signoff/$(DESIGN)_eco6/report.json

eco6-lef-check:
	python3 scripts/lef_compare.py --pins-by-edge --reference $(HANDOFF_DIR)/$(DESIGN).lef \
	  --revision $(ECO6_HANDOFF)/$(DESIGN).lef

eco6-ready-bound-netlist:
	$(MAKE) --no-print-directory test-ready-bound-netlist READY_BOUND_NETLIST=$(ECO6_ECO_RESULTS)/6_final.v

eco6-image:
	$(call layout_image,$(ECO6_ECO_RESULTS)/6_final.def,$(abspath doc/layout_eco6.png),release 2.6 layout,7_9_eco6_image,,,connectivity)

power-table-eco6:
	@test -n "$(POWER_TABLE_ECO6_LABEL)" || { echo "power table: FAIL name the run in POWER_TABLE_ECO6_LABEL"; exit 1; }
	$(POWER_TABLE_RUN) $(POWER_TABLE_ECO6) doc/power_table_eco6.rst --title "Release 2.6 power" \
	  --label "$(POWER_TABLE_ECO6_LABEL)" --min-attributed 90

# Release 2.6 from a clean checkout: release 1.0's layout and views (for the
# LEF comparison), release 2.5 as make eco5 builds it (its final DEF is the
# frozen start), release 2.6's sources, synthesis and layout, then every part
# whatever the others give.
ECO6_PARTS = eco6-signoff-check eco6-own-checks eco6-integration-tables eco6-handoff eco6-handoff-check \
  eco6-lef-check eco6-ready-bound-netlist eco6-image
eco6:
	$(MAKE) --no-print-directory signoff-layout
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory lowpower-synth
	$(MAKE) --no-print-directory area-layout
	$(MAKE) --no-print-directory eco3-synth
	$(MAKE) --no-print-directory eco3-layout
	$(MAKE) --no-print-directory eco4-synth
	$(MAKE) --no-print-directory eco4-layout
	$(MAKE) --no-print-directory eco5-layout
	$(MAKE) --no-print-directory eco6-layout
	$(call own_run_all,$(ECO6_PARTS),make eco6)

-include tests/eco6/eco6.mk
