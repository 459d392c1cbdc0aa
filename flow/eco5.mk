# RELEASE 2.5 LAYOUT
# Release 2.4's RTL with the repair of frame starts with the panel off that
# come before bl_ready follows the write buffer, and the ID 0x5742_0205. The
# repair adds a fifth frame queue entry (74 flops behind a clock gate, and a
# fifth input on a 74-bit head select), more than the spare groups can carry
# near the queue (doc/eco5_plan.rst), so release 2.5 is laid out anew with
# release 2.2's recipe (flow/area.mk): same outline, pins, floorplan, clock
# plan and last stage, as the flow variants eco5 and eco5_eco. The seventh
# set of patches (eco/eco5/) goes on after release 2.4's to a copy,
# synthesized as release 2.1's RTL was, with unit names at 833 ps.
ECO5_DIR      = build/eco5
ECO5_SRC      = $(ECO5_DIR)/src
ECO5_PATCHES  = $(ECO4_PATCHES) $(sort $(wildcard eco/eco5/*.patch))
ECO5_DESIGN   = $(ECO5_DIR)/design.json
ECO5_NETLIST ?= $(ECO5_DIR)/synth/$(DESIGN).v
ECO5_SDC      = $(ECO5_DIR)/synth/$(DESIGN).sdc
ECO5_SHIFT_SDC = $(ECO5_DIR)/synth/$(DESIGN)_shift.sdc
ECO5_FILES    = python3 -c 'import json; print(" ".join(json.load(open("$(ECO5_DESIGN)"))["files"]))'

.PHONY: eco5-sources eco5-synth eco5-function

eco5-sources: $(ECO5_DESIGN)

$(ECO5_DESIGN): $(ECO5_PATCHES) $(ECO1_LOCKED) scripts/eco_design.py
	rm -rf $(ECO5_SRC).new
	mkdir -p $(ECO5_SRC).new $(ECO5_SRC)
	cp -r rtl tb model models design.json $(ECO5_SRC).new/
	for patch in $(ECO5_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO5_SRC).new < $$patch || exit 1; \
	done
	rsync -rc --delete $(ECO5_SRC).new/ $(ECO5_SRC)/
	rm -rf $(ECO5_SRC).new
	python3 scripts/eco_design.py $(ECO5_SRC)/design.json $(ECO5_SRC) > $@.partial
	mv $@.partial $@

eco5-synth: $(ECO5_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO5_DIR)/synth SYNTH_FILES="$$($(ECO5_FILES))" \
	  SYNTH_FUNC_SDC=$(GRADE_SDC) SYNTH_UNIT_NAMES=1 NETLIST=$(ECO5_NETLIST)

# The function checks of release 2.5's configuration, which CI runs.
eco5-function: $(ECO5_DESIGN)
	signoff run signoff/$(DESIGN)_eco5.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/eco5_function

# The layout: release 2.2's targets with release 2.5's netlist and constraints
# in variants of their own.
ECO5_VARIANT     = eco5
ECO5_ECO_VARIANT = eco5_eco
ECO5_AREA_ARGS   = AREA_VARIANT=$(ECO5_VARIANT) AREA_ECO_VARIANT=$(ECO5_ECO_VARIANT) \
  LOWPOWER_NETLIST=$(ECO5_NETLIST) AREA_FLOW_SDC=$(ECO5_SDC) AREA_SHIFT_SDC=$(ECO5_SHIFT_SDC) \
  AREA_ECO_EXTRA=ECO_CLOCK_SLEW_PS=$(ECO5_CLOCK_SLEW)
# The last stage gives a tree buffer the next drive where a clock pin of its
# net reads over 55 ps at SS on the routed parasitics (flow/clock_slew.tcl),
# the bound that the far clock pins of release 2.2 also keep.
ECO5_CLOCK_SLEW  = 55
ECO5_RESULTS     = $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(ECO5_VARIANT)
ECO5_REPORTS     = $(abspath $(FLOW_WORK))/reports/asap7/$(DESIGN)/$(ECO5_VARIANT)
ECO5_LOGS        = $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/$(ECO5_VARIANT)
ECO5_ECO_RESULTS = $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(ECO5_ECO_VARIANT)
ECO5_ECO_LOGS    = $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/$(ECO5_ECO_VARIANT)

.PHONY: eco5-layout eco5-place eco5-last-stage eco5-grt eco5-place-report eco5-final-report
eco5-layout: eco5-synth
	$(MAKE) --no-print-directory area-layout $(ECO5_AREA_ARGS)

# Placement and global route alone, where the layout is judged first.
eco5-place: eco5-synth
	$(MAKE) --no-print-directory area-place $(ECO5_AREA_ARGS)

# The last stage alone, on the kept layout.
eco5-last-stage:
	$(MAKE) --no-print-directory area-last-stage $(ECO5_AREA_ARGS)

eco5-grt: eco5-synth
	$(MAKE) --no-print-directory area-grt $(ECO5_AREA_ARGS)

eco5-place-report:
	$(MAKE) --no-print-directory area-place-report $(ECO5_AREA_ARGS)

eco5-final-report:
	$(MAKE) --no-print-directory area-final-report $(ECO5_AREA_ARGS)

# RELEASE 2.5 PARTS
# Release 2.2's parts on release 2.5's layout: the sign-off configuration,
# the own checks (the floorplan check on the new placement among them), the
# tables, the hand-off views and their read-back, the LEF comparison with
# release 1.0's pins by edge and order, the ready bound on the final netlist,
# the power table and the picture.
ECO5_HANDOFF  = build/handoff_eco5
ECO5_OWN_DIR  = build/own_eco5
ECO5_OWN_ARGS = OWN_VARIANT=$(ECO5_ECO_VARIANT) OWN_DIR=$(ECO5_OWN_DIR) OWN_REPORTS=$(ECO5_REPORTS) \
  OWN_LOGS="$(ECO5_LOGS) $(ECO5_ECO_LOGS)" SCAN_SHIFT_CHAINS=$(ECO5_REPORTS)/scan_chains.txt \
  CLOCK_PLAN_TABLE=doc/clock_plan_table_eco5.rst CLOCK_PLAN_SCHEDULE=$(AREA_CLOCK_PLAN) \
  CLOCK_PLAN_FUNC_SDC=$(GRADE_SDC)
ECO5_HANDOFF_ARGS = HANDOFF_VARIANT=$(ECO5_ECO_VARIANT) HANDOFF_DIR=$(ECO5_HANDOFF) \
  FLOW_SDC=$(ECO5_SDC) SHIFT_SDC=$(ECO5_SHIFT_SDC) NETLIST=$(ECO5_NETLIST)
POWER_TABLE_ECO5       ?= build/signoff/$(DESIGN)_eco5
POWER_TABLE_ECO5_LABEL ?=

.PHONY: eco5 eco5-signoff-check eco5-own-checks eco5-own-block eco5-spare-check eco5-check-floorplan \
        eco5-integration-tables eco5-handoff eco5-handoff-check eco5-lef-check eco5-ready-bound-netlist \
        eco5-image power-table-eco5

eco5-signoff-check:
	signoff run signoff/$(DESIGN)_eco5.toml -v

eco5-own-checks: $(ECO5_DESIGN)
	$(call own_run_all,eco5-own-block eco5-spare-check eco5-check-floorplan,eco5 own checks)

eco5-own-block:
	$(MAKE) --no-print-directory own-checks $(ECO5_OWN_ARGS) OWN_RTL="$$($(ECO5_FILES))"

eco5-spare-check:
	$(MAKE) --no-print-directory spare-check SPARE_CHECK_DEF=$(ECO5_ECO_RESULTS)/6_final.def \
	  SPARE_CHECK_SITES=$(ECO5_REPORTS)/spare_sites.txt SPARE_CHECK_OUT=$(ECO5_OWN_DIR)/spare_check.txt

eco5-check-floorplan:
	$(MAKE) --no-print-directory area-check-floorplan $(ECO5_AREA_ARGS) \
	  AREA_PLACED_DEF=$(abspath $(FLOW_WORK))/$(DESIGN).eco5_placed.def \
	  AREA_PLACED_NETLIST=$(abspath $(FLOW_WORK))/$(DESIGN).eco5_placed.v

eco5-integration-tables:
	$(MAKE) --no-print-directory integration-tables $(ECO5_OWN_ARGS) INTEGRATION_REPORTS=$(ECO5_REPORTS) \
	  INTEGRATION_TABLES=doc/integration_tables_eco5.rst

eco5-handoff:
	$(MAKE) --no-print-directory handoff $(ECO5_HANDOFF_ARGS)

eco5-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(ECO5_HANDOFF_ARGS) \
	  HANDOFF_SIGNOFF_REPORT=build/signoff/$(DESIGN)_eco5/report.json

eco5-lef-check:
	python3 scripts/lef_compare.py --pins-by-edge --reference $(HANDOFF_DIR)/$(DESIGN).lef \
	  --revision $(ECO5_HANDOFF)/$(DESIGN).lef

eco5-ready-bound-netlist:
	$(MAKE) --no-print-directory test-ready-bound-netlist READY_BOUND_NETLIST=$(ECO5_ECO_RESULTS)/6_final.v

eco5-image:
	$(call layout_image,$(ECO5_ECO_RESULTS)/6_final.def,$(abspath doc/layout_eco5.png),release 2.5 layout,7_8_eco5_image,,,connectivity)

power-table-eco5:
	@test -n "$(POWER_TABLE_ECO5_LABEL)" || { echo "power table: FAIL name the run in POWER_TABLE_ECO5_LABEL"; exit 1; }
	$(POWER_TABLE_RUN) $(POWER_TABLE_ECO5) doc/power_table_eco5.rst --title "Release 2.5 power" \
	  --label "$(POWER_TABLE_ECO5_LABEL)" --min-attributed 90

# Release 2.5 from a clean checkout: release 1.0's layout and views (for the
# LEF comparison), release 2.4 as make eco4 builds it (its final DEF is the
# frozen start), release 2.5's sources, synthesis and layout, then every part
# whatever the others give.
ECO5_PARTS = eco5-signoff-check eco5-own-checks eco5-integration-tables eco5-handoff eco5-handoff-check \
  eco5-lef-check eco5-ready-bound-netlist eco5-image
eco5:
	$(MAKE) --no-print-directory signoff-layout
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory lowpower-synth
	$(MAKE) --no-print-directory area-layout
	$(MAKE) --no-print-directory eco3-synth
	$(MAKE) --no-print-directory eco3-layout
	$(MAKE) --no-print-directory eco4-synth
	$(MAKE) --no-print-directory eco4-layout
	$(MAKE) --no-print-directory eco5-layout
	$(call own_run_all,$(ECO5_PARTS),make eco5)

-include tests/eco5/eco5.mk
