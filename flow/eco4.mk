# RELEASE 2.4 METAL-ONLY REVISION
# Release 2.3's layout with the frame queue repair (no frame start in
# bl_ready's skid is refused for a full frame queue with the panel off) and
# the settings status repair (a set taken before a lone rst_core_n is not
# taken again), with the ID 0x5742_0204. The sixth set of patches (eco/eco4/)
# goes on after release 2.3's to a copy, whose synthesis with unit names is the
# netlist that sign-off's equivalence proves the spare-mapped layout against.
ECO4_DIR      = build/eco4
ECO4_SRC      = $(ECO4_DIR)/src
ECO4_PATCHES  = $(ECO3_PATCHES) $(sort $(wildcard eco/eco4/*.patch))
ECO4_DESIGN   = $(ECO4_DIR)/design.json
ECO4_NETLIST ?= $(ECO4_DIR)/synth/$(DESIGN).v

.PHONY: eco4-sources eco4-synth eco4-function

eco4-sources: $(ECO4_DESIGN)

$(ECO4_DESIGN): $(ECO4_PATCHES) $(ECO1_LOCKED) scripts/eco_design.py
	rm -rf $(ECO4_SRC).new
	mkdir -p $(ECO4_SRC).new $(ECO4_SRC)
	cp -r rtl tb model models design.json $(ECO4_SRC).new/
	for patch in $(ECO4_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO4_SRC).new < $$patch || exit 1; \
	done
	rsync -rc --delete $(ECO4_SRC).new/ $(ECO4_SRC)/
	rm -rf $(ECO4_SRC).new
	python3 scripts/eco_design.py $(ECO4_SRC)/design.json $(ECO4_SRC) > $@.partial
	mv $@.partial $@

# The same synthesis as release 2.3's: the 833 ps constraints and unit names.
eco4-synth: $(ECO4_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO4_DIR)/synth \
	  SYNTH_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO4_DESIGN)"))["files"]))')" \
	  SYNTH_FUNC_SDC=$(GRADE_SDC) SYNTH_UNIT_NAMES=1 NETLIST=$(ECO4_NETLIST)

# The function checks of release 2.4's configuration, which CI runs.
eco4-function: $(ECO4_DESIGN)
	signoff run signoff/$(DESIGN)_eco4.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/eco4_function
-include tests/eco4/eco4.mk

# PRE-ROUTE TIMING
# Each new path of the spare map at SS and FF in both modes, beside release
# 2.3's paths through the same pins, with release 2.3's extracted parasitics
# on every net they hold and the new nets estimated from the placement, by
# release 2.3's script (flow/eco3_timing.tcl).
ECO4_START_VARIANT ?= $(ECO3_VARIANT)
ECO4_START_RESULTS ?= $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(ECO4_START_VARIANT)
ECO4_MAP           ?= eco/eco4/spare_map.txt
ECO4_PLAN_DIR       = $(ECO4_DIR)/plan_timing
ECO4_PLAN_NEW      ?= spare53_nor2x1_1/Y spare53_nand2x1_1/Y spare53_nor2x1_2/Y spare53_aoi21x1_1/Y \
  spare12_nand2x1_1/Y spare12_oai21x1_1/Y spare11_invx2_1/Y spare12_nand2x1_2/Y spare12_aoi21x1_1/Y \
  spare53_invx2_2/Y spare53_nand2x1_2/Y spare52_nor2x1_2/Y spare52_invx2_2/Y spare04_nand2x1_1/Y \
  spare04_invx2_1/Y spare04_invx2_2/Y spare04_nand2x1_2/Y
ECO4_PLAN_PINS     ?= u_write_buffer.u_admission._0837_/A1 u_write_buffer.u_admission._0837_/A2 \
  u_write_buffer.u_admission._0837_/B u_settings_cdc._0992_/A u_settings_cdc._0992_/B u_settings_cdc._1732_/A1 \
  hold5843/A
ECO4_PLAN_ENDS     ?= u_write_buffer.u_admission.wb_room*/D u_settings_cdc.ack_q*/D u_settings_cdc.pending_q*/D \
  u_settings_cdc.pending_settings*/D u_settings_cdc.u_request_sync.*/D u_register_port.rdata_q*/D bl_ready
ECO4_PLAN_RUNS      = $(foreach side,new old,$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(ECO4_PLAN_DIR)/$(side)_$(mode)_$(corner).tsv)))

.PHONY: eco4-plan-timing
eco4-plan-timing: $(LOWPOWER_DESIGN)
	@test -f $(ECO4_START_RESULTS)/6_final.def || { echo "eco4 plan timing: no release 2.3 layout"; exit 1; }
	@mkdir -p $(ECO4_PLAN_DIR)
	@$(MAKE) --no-print-directory -j4 $(ECO4_PLAN_RUNS)
	@for run in $(ECO4_PLAN_RUNS); do echo "# $$(basename $$run .tsv)"; cat $$run; done

$(ECO4_PLAN_DIR)/%.tsv: FORCE
	@rm -f $@
	$(FLOW) FLOW_VARIANT=$(ECO4_START_VARIANT) NUM_CORES=1 LOG_DIR=$(abspath $(ECO4_PLAN_DIR)) run \
	  RUN_SCRIPT=$(abspath flow/eco3_timing.tcl) RUN_LOG_NAME_STEM=$* \
	  ECO3_CORNER=$(word 3,$(subst _, ,$*)) ECO3_DEF=$(ECO4_START_RESULTS)/6_final.def ECO3_MAP=$(abspath $(ECO4_MAP)) \
	  ECO3_APPLY=$(if $(filter new,$(word 1,$(subst _, ,$*))),1,0) \
	  ECO3_THROUGH='$(if $(filter shift,$(word 2,$(subst _, ,$*))),,$(if $(filter new,$(word 1,$(subst _, ,$*))),$(ECO4_PLAN_NEW)) $(ECO4_PLAN_PINS))' \
	  ECO3_TO='$(ECO4_PLAN_ENDS)' \
	  ECO3_SDC=$(abspath $(if $(filter shift,$(word 2,$(subst _, ,$*))),$(AREA_SHIFT_SDC),$(AREA_FLOW_SDC))) \
	  ECO3_SPEF=$(ECO4_START_RESULTS)/6_final.spef ECO3_OUT=$(abspath $@) > /dev/null

# RELEASE 2.4 LAYOUT
# The spare map is applied to release 2.3's database as the flow variant
# eco4 by release 2.3's metal-only stage (flow/eco3.tcl), whose variables
# keep their names. The final report and GDS come from the flow's own steps.
ECO4_START       ?= $(ECO4_START_RESULTS)/6_final.odb
ECO4_START_DEF   ?= $(ECO4_START:.odb=.def)
ECO4_START_SDC   ?= $(ECO4_START:.odb=.sdc)
ECO4_SDC         ?= $(ECO4_DIR)/synth/$(DESIGN).sdc
ECO4_SHIFT_SDC   ?= $(ECO4_DIR)/synth/$(DESIGN)_shift.sdc
ECO4_VARIANT     ?= eco4
ECO4_RESULTS     ?= $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(ECO4_VARIANT)
ECO4_REPORTS     ?= $(abspath $(FLOW_WORK))/reports/asap7/$(DESIGN)/$(ECO4_VARIANT)
ECO4_LOGS        ?= $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/$(ECO4_VARIANT)
ECO4_CORES       ?= 4

# As in release 2.3, the changed nets route on M2 to M4, and every shape on
# M5 to M9 and the vias from M4 up stay.
ECO4_FROZEN    ?= $(ECO3_FROZEN)
ECO4_NETS       = $(ECO4_REPORTS)/eco4_nets.txt
ECO4_FLAGS      = $(ECO4_RESULTS)/7_eco4_flags.txt
ECO4_PATCHED    = $(ECO4_RESULTS)/7_eco4_patched.def
ECO4_ROUTED     = $(ECO4_RESULTS)/7_eco4_routed.def
ECO4_SPLICED    = $(ECO4_RESULTS)/7_eco4_spliced.def
ECO4_FINAL      = $(ECO4_RESULTS)/7_eco4_final
ECO4_COMPARE    = python3 scripts/def_splice.py compare --start $(ECO4_START_DEF) --nets $(ECO4_NETS) \
  --lef $(ECO2_TECH_LEF) --frozen $(ECO4_FROZEN)

ECO4_FLOW = $(AREA_FLOW) FLOW_VARIANT=$(ECO4_VARIANT) NUM_CORES=$(ECO4_CORES)
ECO4_RUN  = $(ECO4_FLOW) run RUN_SCRIPT=$(abspath flow/eco3.tcl) \
  ECO3_NETS=$(ECO4_NETS) ECO3_FLAGS=$(ECO4_FLAGS) ECO3_TOP_LAYER=$(ECO3_TOP_LAYER)

.PHONY: eco4-layout
eco4-layout:
	test -f $(ECO4_START)
	test -f $(ECO4_START_DEF)
	test -f $(ECO4_START_SDC)
	test -f $(ECO4_SDC)
	test -f $(ECO4_SHIFT_SDC)
	rm -rf $(ECO4_RESULTS) $(ECO4_REPORTS) $(ECO4_LOGS)
	mkdir -p $(ECO4_RESULTS) $(ECO4_REPORTS) $(ECO4_LOGS)
	@date +%s > $(ECO4_LOGS)/eco4_start.time
	$(ECO4_RUN) RUN_LOG_NAME_STEM=7_1_eco4_patch ECO3_STEP=patch \
	  ECO3_START=$(abspath $(ECO4_START)) ECO3_MAP=$(abspath $(ECO4_MAP)) ECO3_PATCHED=$(ECO4_PATCHED)
	$(ECO4_RUN) RUN_LOG_NAME_STEM=7_2_eco4_route ECO3_STEP=route ECO3_PATCHED=$(ECO4_PATCHED) \
	  ECO3_ROUTED=$(ECO4_ROUTED) ECO3_BOTTOM_LAYER=$(ECO3_BOTTOM_LAYER) ECO3_BLOCK_MARGIN=$(ECO3_BLOCK_MARGIN) \
	  ECO3_CUT_SPACING=$(ECO3_CUT_SPACING) ECO3_LAYER_ADJUSTMENT=$(ECO3_LAYER_ADJUSTMENT)
	python3 scripts/def_splice.py splice --patched $(ECO4_PATCHED) --routed $(ECO4_ROUTED) --nets $(ECO4_NETS) \
	  --lef $(ECO2_TECH_LEF) --out $(ECO4_SPLICED) > $(ECO4_LOGS)/7_3_eco4_splice.log; \
	  status=$$?; cat $(ECO4_LOGS)/7_3_eco4_splice.log; exit $$status
	$(ECO4_RUN) RUN_LOG_NAME_STEM=7_4_eco4_final ECO3_STEP=final ECO3_SPLICED=$(ECO4_SPLICED) \
	  ECO3_FINAL_DEF=$(ECO4_FINAL).def ECO3_FINAL_ODB=$(ECO4_FINAL).odb \
	  ECO3_SDC=$(abspath $(ECO4_SDC)) ECO3_SHIFT_SDC=$(abspath $(ECO4_SHIFT_SDC))
	$(ECO4_COMPARE) --final $(ECO4_FINAL).def > $(ECO4_LOGS)/7_5_eco4_compare.log; \
	  status=$$?; cat $(ECO4_LOGS)/7_5_eco4_compare.log; exit $$status
	cp $(ECO4_FINAL).odb $(ECO4_RESULTS)/6_1_fill.odb
	cp $(ECO4_START_SDC) $(ECO4_RESULTS)/6_1_fill.sdc
	$(ECO4_FLOW) do-6_report do-gds
	cp $(ECO4_RESULTS)/6_1_fill.sdc $(ECO4_RESULTS)/6_final.sdc
	$(ECO4_COMPARE) --final $(ECO4_RESULTS)/6_final.def > $(ECO4_LOGS)/7_6_eco4_compare_final.log; \
	  status=$$?; cat $(ECO4_LOGS)/7_6_eco4_compare_final.log; exit $$status
	@echo "eco4 layout: $$(( $$(date +%s) - $$(cat $(ECO4_LOGS)/eco4_start.time) )) s"

# NEXT-STATE CONES
# The spare map against the synthesis of release 2.4's RTL: without the map
# exactly the sinks of eco/eco4/changed_cones.txt differ from release 2.3's
# layout, with it none do, and release 2.3's spare flop still follows the
# clear request that it copies.
ECO4_CONES_OUT = $(ECO4_DIR)/cones.txt

.PHONY: eco4-cones
eco4-cones: $(ECO4_NETLIST)
	@mkdir -p $(ECO4_DIR)
	$(ECO_CONES_RUN) --start $(ECO4_START_RESULTS)/6_final.v --target $(ECO4_NETLIST) --edits $(ECO4_MAP) \
	  --clone $(ECO3_CONES_CLONE) --expect-changed eco/eco4/changed_cones.txt --vectors $(ECO_CONES_VECTORS) \
	  > $(ECO4_CONES_OUT) 2>&1; status=$$?; grep -v '^  differs' $(ECO4_CONES_OUT); exit $$status

# RELEASE 2.4 PARTS
# As for release 2.3: the revision's sign-off configuration, release 2.2's
# own checks on the revision's layout with the spare check holding the
# spares of both revisions, the cone comparison, the tables, the hand-off
# views and their read-back, the LEF comparison by edge and order, the ready
# bound on the final netlist and the picture with the used spares and
# rerouted nets.
ECO4_SPARE_USED = eco/eco4/spare_used.txt
ECO4_HANDOFF    = build/handoff_eco4
ECO4_OWN_DIR    = build/own_eco4
ECO4_OWN_ARGS   = OWN_VARIANT=$(ECO4_VARIANT) OWN_DIR=$(ECO4_OWN_DIR) OWN_REPORTS=$(AREA_REPORTS) \
  OWN_LOGS="$(AREA_LOGS) $(AREA_ECO_LOGS) $(ECO3_LOGS) $(ECO4_LOGS)" SCAN_SHIFT_CHAINS=$(AREA_REPORTS)/scan_chains.txt \
  CLOCK_PLAN_TABLE=doc/clock_plan_table_eco4.rst CLOCK_PLAN_SCHEDULE=$(AREA_CLOCK_PLAN) \
  CLOCK_PLAN_FUNC_SDC=$(GRADE_SDC)
ECO4_HANDOFF_ARGS = HANDOFF_VARIANT=$(ECO4_VARIANT) HANDOFF_DIR=$(ECO4_HANDOFF) \
  FLOW_SDC=$(AREA_FLOW_SDC) SHIFT_SDC=$(AREA_SHIFT_SDC) NETLIST=$(ECO4_NETLIST)
ECO4_FILES = python3 -c 'import json; print(" ".join(json.load(open("$(ECO4_DESIGN)"))["files"]))'
POWER_TABLE_ECO4       ?= build/signoff/$(DESIGN)_eco4
POWER_TABLE_ECO4_LABEL ?=

.PHONY: eco4 eco4-signoff-check eco4-own-checks eco4-own-block eco4-spare-check eco4-check-floorplan \
        eco4-integration-tables eco4-handoff eco4-handoff-check eco4-lef-check eco4-ready-bound-netlist \
        eco4-image power-table-eco4

eco4-signoff-check:
	signoff run signoff/$(DESIGN)_eco4.toml -v

eco4-own-checks: $(ECO4_DESIGN)
	$(call own_run_all,eco4-own-block eco4-spare-check eco4-cones eco4-check-floorplan,eco4 own checks)

eco4-own-block:
	$(MAKE) --no-print-directory own-checks $(ECO4_OWN_ARGS) OWN_RTL="$$($(ECO4_FILES))"

eco4-spare-check:
	$(MAKE) --no-print-directory spare-check SPARE_CHECK_DEF=$(ECO4_RESULTS)/6_final.def \
	  SPARE_CHECK_SITES=$(AREA_REPORTS)/spare_sites.txt SPARE_CHECK_USED=$(ECO4_SPARE_USED) \
	  SPARE_CHECK_OUT=$(ECO4_OWN_DIR)/spare_check.txt

# The floorplan rules hold on the placement, which the revision keeps: the
# check reads release 2.2's placed DEF, which its flow gate writes.
eco4-check-floorplan:
	$(MAKE) --no-print-directory area-check-floorplan

eco4-integration-tables:
	$(MAKE) --no-print-directory integration-tables $(ECO4_OWN_ARGS) INTEGRATION_REPORTS=$(AREA_REPORTS) \
	  INTEGRATION_TABLES=doc/integration_tables_eco4.rst

eco4-handoff:
	$(MAKE) --no-print-directory handoff $(ECO4_HANDOFF_ARGS)

eco4-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(ECO4_HANDOFF_ARGS) \
	  HANDOFF_SIGNOFF_REPORT=build/signoff/$(DESIGN)_eco4/report.json

eco4-lef-check:
	python3 scripts/lef_compare.py --pins-by-edge --reference $(HANDOFF_DIR)/$(DESIGN).lef \
	  --revision $(ECO4_HANDOFF)/$(DESIGN).lef

eco4-ready-bound-netlist:
	$(MAKE) --no-print-directory test-ready-bound-netlist READY_BOUND_NETLIST=$(ECO4_RESULTS)/6_final.v

eco4-image:
	$(call layout_image,$(ECO4_RESULTS)/6_final.def,$(abspath doc/layout_eco4.png),release 2.4 layout,7_9_eco4_image,$(abspath $(ECO4_SPARE_USED)),$(ECO4_NETS))

power-table-eco4:
	@test -n "$(POWER_TABLE_ECO4_LABEL)" || { echo "power table: FAIL name the run in POWER_TABLE_ECO4_LABEL"; exit 1; }
	$(POWER_TABLE_RUN) $(POWER_TABLE_ECO4) doc/power_table_eco4.rst --title "Release 2.4 power" \
	  --label "$(POWER_TABLE_ECO4_LABEL)" --min-attributed 90

# Release 2.4 from a clean checkout: release 2.3 as make eco3 builds it, with
# release 1.0's views for the LEF comparison and release 2.2's placed DEF for
# the floorplan check, release 2.4's sources and synthesis, the metal-only
# stage, then every part whatever the others give.
ECO4_PARTS = eco4-signoff-check eco4-own-checks eco4-integration-tables eco4-handoff eco4-handoff-check \
  eco4-lef-check eco4-ready-bound-netlist eco4-image
eco4:
	$(MAKE) --no-print-directory signoff-layout
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory lowpower-synth
	$(MAKE) --no-print-directory area-layout
	$(MAKE) --no-print-directory eco3-synth
	$(MAKE) --no-print-directory eco3-layout
	$(MAKE) --no-print-directory eco4-synth
	$(MAKE) --no-print-directory eco4-layout
	$(call own_run_all,$(ECO4_PARTS),make eco4)

# FAILURE CASE OF A TIE
# The pair in tests/cases/eco_cones_tie holds a reset AND2 on the tie high of
# a spare group, as the release 2.4 map does with the request synchronizer's
# reset gates; it must pass, and the case that takes the tie low instead must
# fail with the line it gives.
ECO4_TIE_DIR   = tests/cases/eco_cones_tie
ECO4_TIE_CASES = $(wildcard $(ECO4_TIE_DIR)/*.sed)
ECO4_TIE_OUT   = build/eco_cones_tie_cases

.PHONY: test-eco-cones-tie
test-eco-cones-tie:
	@test -n "$(ECO4_TIE_CASES)"
	@rm -rf $(ECO4_TIE_OUT); mkdir -p $(ECO4_TIE_OUT)
	@$(ECO_CONES_CASE_RUN) --start $(ECO4_TIE_DIR)/start.v --target $(ECO4_TIE_DIR)/target.v \
	  --edits $(ECO4_TIE_DIR)/map.txt --expect-changed $(ECO4_TIE_DIR)/changed.txt \
	  > $(ECO4_TIE_OUT)/pair.log 2>&1 || { cat $(ECO4_TIE_OUT)/pair.log; echo "NOT PASSED: the undamaged pair"; exit 1; }
	@for case in $(ECO4_TIE_CASES); do \
	  name=$$(basename $$case .sed); dir=$(ECO4_TIE_OUT)/$$name; mkdir -p $$dir; \
	  sed -f $$case $(ECO4_TIE_DIR)/map.txt > $$dir/map.txt; \
	  if cmp -s $$dir/map.txt $(ECO4_TIE_DIR)/map.txt; then echo "NO DAMAGE: $$case"; exit 1; fi; \
	  if $(ECO_CONES_CASE_RUN) --start $(ECO4_TIE_DIR)/start.v --target $(ECO4_TIE_DIR)/target.v \
	      --edits $$dir/map.txt --expect-changed $(ECO4_TIE_DIR)/changed.txt > $$dir/run.log 2>&1; then \
	    echo "NOT CAUGHT: $$case passed"; exit 1; \
	  fi; \
	  sed -n 's/^# Expected: //p' $$case | while read -r expected; do \
	    grep -qF -- "$$expected" $$dir/run.log || { echo "NOT CAUGHT: $$case ($$expected)"; exit 1; }; \
	  done || exit 1; \
	  echo "caught $$case: $$(grep -m1 -F 'eco cones: FAIL' $$dir/run.log)"; \
	done
	@echo "eco cones tie: PASS"
