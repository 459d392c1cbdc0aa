# RELEASE 2.7 LAYOUT
# Release 2.6's RTL with the repair of a live frame start refused just after
# a layout restart on an empty buffer, and the ID 0x5742_0207. The repair
# adds a state flop (the restart's wait mark), which a spare flop could give
# only off the scan chains and as a new clock sink (doc/eco7_plan.rst), so
# release 2.7 is laid out anew with release 2.2's recipe (flow/area.mk) as
# releases 2.5 and 2.6 were: same outline, pins, floorplan, clock plan and
# last stage, as the flow variants eco7 and eco7_eco. The ninth set of
# patches (eco/eco7/) goes on after release 2.6's to a copy, synthesized with
# unit names at 833 ps.
ECO7_DIR      = build/eco7
ECO7_SRC      = $(ECO7_DIR)/src
ECO7_PATCHES  = $(ECO6_PATCHES) $(sort $(wildcard eco/eco7/*.patch))
ECO7_DESIGN   = $(ECO7_DIR)/design.json
ECO7_NETLIST ?= $(ECO7_DIR)/synth/$(DESIGN).v
ECO7_SDC      = $(ECO7_DIR)/synth/$(DESIGN).sdc
ECO7_SHIFT_SDC = $(ECO7_DIR)/synth/$(DESIGN)_shift.sdc
ECO7_FILES    = python3 -c 'import json; print(" ".join(json.load(open("$(ECO7_DESIGN)"))["files"]))'

.PHONY: eco7-sources eco7-synth eco7-function

eco7-sources: $(ECO7_DESIGN)

$(ECO7_DESIGN): $(ECO7_PATCHES) $(ECO1_LOCKED) scripts/eco_design.py
	rm -rf $(ECO7_SRC).new
	mkdir -p $(ECO7_SRC).new $(ECO7_SRC)
	cp -r rtl tb model models design.json $(ECO7_SRC).new/
	for patch in $(ECO7_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO7_SRC).new < $$patch || exit 1; \
	done
	rsync -rc --delete $(ECO7_SRC).new/ $(ECO7_SRC)/
	rm -rf $(ECO7_SRC).new
	python3 scripts/eco_design.py $(ECO7_SRC)/design.json $(ECO7_SRC) > $@.partial
	mv $@.partial $@

eco7-synth: $(ECO7_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO7_DIR)/synth SYNTH_FILES="$$($(ECO7_FILES))" \
	  SYNTH_FUNC_SDC=$(GRADE_SDC) SYNTH_UNIT_NAMES=1 NETLIST=$(ECO7_NETLIST)

# The function checks of release 2.7's configuration, which CI runs.
eco7-function: $(ECO7_DESIGN)
	signoff run signoff/$(DESIGN)_eco7.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/eco7_function

# The layout: release 2.2's targets with release 2.7's netlist and constraints
# in variants of their own.
ECO7_VARIANT     = eco7
ECO7_ECO_VARIANT = eco7_eco
ECO7_AREA_ARGS   = AREA_VARIANT=$(ECO7_VARIANT) AREA_ECO_VARIANT=$(ECO7_ECO_VARIANT) \
  LOWPOWER_NETLIST=$(ECO7_NETLIST) AREA_FLOW_SDC=$(ECO7_SDC) AREA_SHIFT_SDC=$(ECO7_SHIFT_SDC) \
  AREA_ECO_EXTRA=ECO_CLOCK_SLEW_PS=$(ECO7_CLOCK_SLEW)
# The last stage gives a tree buffer the next drive where a clock pin of its
# net reads over 55 ps at SS on the routed parasitics (flow/clock_slew.tcl),
# as in releases 2.5 and 2.6.
ECO7_CLOCK_SLEW  = 55
ECO7_RESULTS     = $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(ECO7_VARIANT)
ECO7_REPORTS     = $(abspath $(FLOW_WORK))/reports/asap7/$(DESIGN)/$(ECO7_VARIANT)
ECO7_LOGS        = $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/$(ECO7_VARIANT)
ECO7_ECO_RESULTS = $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(ECO7_ECO_VARIANT)
ECO7_ECO_LOGS    = $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/$(ECO7_ECO_VARIANT)

.PHONY: eco7-layout eco7-place eco7-last-stage eco7-grt eco7-place-report eco7-final-report
eco7-layout: eco7-synth
	$(MAKE) --no-print-directory area-layout $(ECO7_AREA_ARGS)

# Placement and global route alone, where the layout is judged first.
eco7-place: eco7-synth
	$(MAKE) --no-print-directory area-place $(ECO7_AREA_ARGS)

# The last stage alone, on the kept layout.
eco7-last-stage:
	$(MAKE) --no-print-directory area-last-stage $(ECO7_AREA_ARGS)

eco7-grt: eco7-synth
	$(MAKE) --no-print-directory area-grt $(ECO7_AREA_ARGS)

eco7-place-report:
	$(MAKE) --no-print-directory area-place-report $(ECO7_AREA_ARGS)

eco7-final-report:
	$(MAKE) --no-print-directory area-final-report $(ECO7_AREA_ARGS)

# RELEASE 2.7 PARTS
# Release 2.2's parts on release 2.7's layout: the sign-off configuration,
# the own checks (the floorplan check on the new placement among them), the
# tables, the hand-off views and their read-back, the LEF comparison with
# release 1.0's pins by edge and order, the ready bound on the final netlist,
# the power table and the picture.
ECO7_HANDOFF  = build/handoff_eco7
ECO7_OWN_DIR  = build/own_eco7
ECO7_OWN_ARGS = OWN_VARIANT=$(ECO7_ECO_VARIANT) OWN_DIR=$(ECO7_OWN_DIR) OWN_REPORTS=$(ECO7_REPORTS) \
  OWN_LOGS="$(ECO7_LOGS) $(ECO7_ECO_LOGS)" SCAN_SHIFT_CHAINS=$(ECO7_REPORTS)/scan_chains.txt \
  CLOCK_PLAN_TABLE=doc/clock_plan_table_eco7.rst CLOCK_PLAN_SCHEDULE=$(AREA_CLOCK_PLAN) \
  CLOCK_PLAN_FUNC_SDC=$(GRADE_SDC)
ECO7_HANDOFF_ARGS = HANDOFF_VARIANT=$(ECO7_ECO_VARIANT) HANDOFF_DIR=$(ECO7_HANDOFF) \
  FLOW_SDC=$(ECO7_SDC) SHIFT_SDC=$(ECO7_SHIFT_SDC) NETLIST=$(ECO7_NETLIST)
POWER_TABLE_ECO7       ?= build/signoff/$(DESIGN)_eco7
POWER_TABLE_ECO7_LABEL ?=

.PHONY: eco7 eco7-signoff-check eco7-own-checks eco7-own-block eco7-spare-check eco7-check-floorplan \
        eco7-integration-tables eco7-handoff eco7-handoff-check eco7-lef-check eco7-ready-bound-netlist \
        eco7-image power-table-eco7

eco7-signoff-check:
	signoff run signoff/$(DESIGN)_eco7.toml -v

eco7-own-checks: $(ECO7_DESIGN)
	$(call own_run_all,eco7-own-block eco7-spare-check eco7-check-floorplan,eco7 own checks)

eco7-own-block:
	$(MAKE) --no-print-directory own-checks $(ECO7_OWN_ARGS) OWN_RTL="$$($(ECO7_FILES))"

eco7-spare-check:
	$(MAKE) --no-print-directory spare-check SPARE_CHECK_DEF=$(ECO7_ECO_RESULTS)/6_final.def \
	  SPARE_CHECK_SITES=$(ECO7_REPORTS)/spare_sites.txt SPARE_CHECK_OUT=$(ECO7_OWN_DIR)/spare_check.txt

eco7-check-floorplan:
	$(MAKE) --no-print-directory area-check-floorplan $(ECO7_AREA_ARGS) \
	  AREA_PLACED_DEF=$(abspath $(FLOW_WORK))/$(DESIGN).eco7_placed.def \
	  AREA_PLACED_NETLIST=$(abspath $(FLOW_WORK))/$(DESIGN).eco7_placed.v

eco7-integration-tables:
	$(MAKE) --no-print-directory integration-tables $(ECO7_OWN_ARGS) INTEGRATION_REPORTS=$(ECO7_REPORTS) \
	  INTEGRATION_TABLES=doc/integration_tables_eco7.rst

eco7-handoff:
	$(MAKE) --no-print-directory handoff $(ECO7_HANDOFF_ARGS)

eco7-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(ECO7_HANDOFF_ARGS) \
	  HANDOFF_SIGNOFF_REPORT=build/signoff/$(DESIGN)_eco7/report.json

eco7-lef-check:
	python3 scripts/lef_compare.py --pins-by-edge --reference $(HANDOFF_DIR)/$(DESIGN).lef \
	  --revision $(ECO7_HANDOFF)/$(DESIGN).lef

eco7-ready-bound-netlist:
	$(MAKE) --no-print-directory test-ready-bound-netlist READY_BOUND_NETLIST=$(ECO7_ECO_RESULTS)/6_final.v

eco7-image:
	$(call layout_image,$(ECO7_ECO_RESULTS)/6_final.def,$(abspath doc/layout_eco7.png),release 2.7 layout,7_9_eco7_image,,,connectivity)

power-table-eco7:
	@test -n "$(POWER_TABLE_ECO7_LABEL)" || { echo "power table: FAIL name the run in POWER_TABLE_ECO7_LABEL"; exit 1; }
	$(POWER_TABLE_RUN) $(POWER_TABLE_ECO7) doc/power_table_eco7.rst --title "Release 2.7 power" \
	  --label "$(POWER_TABLE_ECO7_LABEL)" --min-attributed 90

# Release 2.7 from a clean checkout: release 1.0's layout and views (for the
# LEF comparison), release 2.6 as make eco6 builds it (its final DEF is the
# frozen start), release 2.7's sources, synthesis and layout, then every part
# whatever the others give.
ECO7_PARTS = eco7-signoff-check eco7-own-checks eco7-integration-tables eco7-handoff eco7-handoff-check \
  eco7-lef-check eco7-ready-bound-netlist eco7-image
eco7:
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
	$(MAKE) --no-print-directory eco7-layout
	$(call own_run_all,$(ECO7_PARTS),make eco7)

-include tests/eco7/eco7.mk
