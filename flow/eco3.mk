# RELEASE 2.3 METAL-ONLY REVISION
# Release 2.2's layout with the panel clear hold (review finding V5) and the
# ID 0x5742_0203, made from its spare cells with every base layer kept. The
# fifth set of patches (eco/eco3/) goes on after release 2.1's to a copy, whose
# synthesis with unit names is the netlist that sign-off's equivalence proves
# the spare-mapped layout against.
ECO3_DIR      = build/eco3
ECO3_SRC      = $(ECO3_DIR)/src
ECO3_PATCHES  = $(LOWPOWER_PATCHES) $(sort $(wildcard eco/eco3/*.patch))
ECO3_DESIGN   = $(ECO3_DIR)/design.json
ECO3_NETLIST ?= $(ECO3_DIR)/synth/$(DESIGN).v
ECO3_FILES    = python3 -c 'import json; print(" ".join(json.load(open("$(ECO3_DESIGN)"))["files"]))'

.PHONY: eco3-sources eco3-synth eco3-function

eco3-sources: $(ECO3_DESIGN)

$(ECO3_DESIGN): $(ECO3_PATCHES) $(ECO1_LOCKED) scripts/eco_design.py
	rm -rf $(ECO3_SRC).new
	mkdir -p $(ECO3_SRC).new $(ECO3_SRC)
	cp -r rtl tb model models design.json $(ECO3_SRC).new/
	for patch in $(ECO3_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO3_SRC).new < $$patch || exit 1; \
	done
	rsync -rc --delete $(ECO3_SRC).new/ $(ECO3_SRC)/
	rm -rf $(ECO3_SRC).new
	python3 scripts/eco_design.py $(ECO3_SRC)/design.json $(ECO3_SRC) > $@.partial
	mv $@.partial $@

# The same synthesis as release 2.1's: the 833 ps constraints and unit names.
eco3-synth: $(ECO3_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO3_DIR)/synth SYNTH_FILES="$$($(ECO3_FILES))" \
	  SYNTH_FUNC_SDC=$(GRADE_SDC) SYNTH_UNIT_NAMES=1 NETLIST=$(ECO3_NETLIST)

# The function checks of release 2.3's configuration, which CI runs.
eco3-function: $(ECO3_DESIGN)
	signoff run signoff/$(DESIGN)_eco3.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/eco3_function
-include tests/panel_clear/panel_clear.mk

# PRE-ROUTE TIMING
# Each new path of the spare map at SS and FF in both modes, beside release
# 2.2's paths through the same pins: release 2.2's extracted parasitics on
# every net they hold, and the new nets estimated from the placement
# (flow/eco3_timing.tcl).
ECO3_START_VARIANT ?= $(AREA_ECO_VARIANT)
ECO3_START_RESULTS ?= $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(ECO3_START_VARIANT)
ECO3_MAP           ?= eco/eco3/spare_map.txt
ECO3_PLAN_DIR       = $(ECO3_DIR)/plan_timing
ECO3_PLAN_NEW       = spare30_bufx8_1/Y spare53_sdfhx1_1/QN spare53_bufx2_1/Y spare13_aoi21x1_1/Y spare13_nor2x1_1/Y \
  spare13_invx2_1/Y spare13_nor2x1_2/Y spare53_invx2_1/Y spare53_oai21x1_1/Y spare53_oai22x1_1/Y spare14_nand2x1_1/Y spare14_invx2_1/Y
ECO3_PLAN_PINS      = u_pixel_input._1529_/A _4661_/A _4661_/Y u_settings_cdc._1729_/B3 u_register_port._0880_/A \
  u_panel_fifo.u_link_clear.core_clear_req*/QN
ECO3_PLAN_ENDS      = u_pixel_input.bl_ready*/D bl_ready u_settings_cdc.pending_q*/D u_settings_cdc.ack_q*/D \
  u_panel_fifo.u_link_clear.core_clear_req*/D spare53_sdfhx1_1/D u_register_port.rdata_q?1??_DFFE_PP_/D
ECO3_PLAN_RUNS      = $(foreach side,new old,$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(ECO3_PLAN_DIR)/$(side)_$(mode)_$(corner).tsv)))

.PHONY: eco3-plan-timing
eco3-plan-timing: $(LOWPOWER_DESIGN)
	@test -f $(ECO3_START_RESULTS)/6_final.def || { echo "eco3 plan timing: no release 2.2 layout"; exit 1; }
	@mkdir -p $(ECO3_PLAN_DIR)
	@$(MAKE) --no-print-directory -j4 $(ECO3_PLAN_RUNS)
	@for run in $(ECO3_PLAN_RUNS); do echo "# $$(basename $$run .tsv)"; cat $$run; done

$(ECO3_PLAN_DIR)/%.tsv: FORCE
	@rm -f $@
	$(FLOW) FLOW_VARIANT=$(ECO3_START_VARIANT) NUM_CORES=1 LOG_DIR=$(abspath $(ECO3_PLAN_DIR)) run \
	  RUN_SCRIPT=$(abspath flow/eco3_timing.tcl) RUN_LOG_NAME_STEM=$* \
	  ECO3_CORNER=$(word 3,$(subst _, ,$*)) ECO3_DEF=$(ECO3_START_RESULTS)/6_final.def ECO3_MAP=$(abspath $(ECO3_MAP)) \
	  ECO3_APPLY=$(if $(filter new,$(word 1,$(subst _, ,$*))),1,0) \
	  ECO3_THROUGH='$(if $(filter shift,$(word 2,$(subst _, ,$*))),,$(if $(filter new,$(word 1,$(subst _, ,$*))),$(ECO3_PLAN_NEW)) $(ECO3_PLAN_PINS))' \
	  ECO3_TO='$(ECO3_PLAN_ENDS)' \
	  ECO3_SDC=$(abspath $(if $(filter shift,$(word 2,$(subst _, ,$*))),$(AREA_SHIFT_SDC),$(AREA_FLOW_SDC))) \
	  ECO3_SPEF=$(ECO3_START_RESULTS)/6_final.spef ECO3_OUT=$(abspath $@) > /dev/null

# RELEASE 2.3 LAYOUT
# The spare map is applied to release 2.2's database as the flow variant
# eco3, whose final report and GDS come from the flow's own steps.
ECO3_START       ?= $(ECO3_START_RESULTS)/6_final.odb
ECO3_START_DEF   ?= $(ECO3_START:.odb=.def)
ECO3_START_SDC   ?= $(ECO3_START:.odb=.sdc)
ECO3_SDC         ?= $(ECO3_DIR)/synth/$(DESIGN).sdc
ECO3_SHIFT_SDC   ?= $(ECO3_DIR)/synth/$(DESIGN)_shift.sdc
ECO3_VARIANT     ?= eco3
ECO3_RESULTS     ?= $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(ECO3_VARIANT)
ECO3_REPORTS     ?= $(abspath $(FLOW_WORK))/reports/asap7/$(DESIGN)/$(ECO3_VARIANT)
ECO3_LOGS        ?= $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/$(ECO3_VARIANT)
ECO3_CORES       ?= 4

# The changed nets route on M2 to M4, and every shape on M5 to M9 and the
# vias from M4 up stay.
ECO3_BOTTOM_LAYER ?= M2
ECO3_TOP_LAYER    ?= M4
ECO3_FROZEN       ?= M5 M6 M7 M8 M9 V4 V5 V6 V7 V8
ECO3_BLOCK_MARGIN  = 10
ECO3_CUT_SPACING   = 0.034
ECO3_LAYER_ADJUSTMENT = 0.25

ECO3_NETS     = $(ECO3_REPORTS)/eco3_nets.txt
ECO3_FLAGS    = $(ECO3_RESULTS)/7_eco3_flags.txt
ECO3_PATCHED  = $(ECO3_RESULTS)/7_eco3_patched.def
ECO3_ROUTED   = $(ECO3_RESULTS)/7_eco3_routed.def
ECO3_SPLICED  = $(ECO3_RESULTS)/7_eco3_spliced.def
ECO3_FINAL    = $(ECO3_RESULTS)/7_eco3_final
ECO3_COMPARE  = python3 scripts/def_splice.py compare --start $(ECO3_START_DEF) --nets $(ECO3_NETS) \
  --lef $(ECO2_TECH_LEF) --frozen $(ECO3_FROZEN)

ECO3_FLOW = $(AREA_FLOW) FLOW_VARIANT=$(ECO3_VARIANT) NUM_CORES=$(ECO3_CORES)
ECO3_RUN  = $(ECO3_FLOW) run RUN_SCRIPT=$(abspath flow/eco3.tcl) \
  ECO3_NETS=$(ECO3_NETS) ECO3_FLAGS=$(ECO3_FLAGS) ECO3_TOP_LAYER=$(ECO3_TOP_LAYER)

.PHONY: eco3-layout

# As for release 1.3, the changed nets are routed in a scratch session from
# the patched DEF with every other net held as special wiring, and their
# routes are spliced into the patched DEF.
eco3-layout:
	test -f $(ECO3_START)
	test -f $(ECO3_START_DEF)
	test -f $(ECO3_START_SDC)
	test -f $(ECO3_SDC)
	test -f $(ECO3_SHIFT_SDC)
	rm -rf $(ECO3_RESULTS) $(ECO3_REPORTS) $(ECO3_LOGS)
	mkdir -p $(ECO3_RESULTS) $(ECO3_REPORTS) $(ECO3_LOGS)
	@date +%s > $(ECO3_LOGS)/eco3_start.time
	$(ECO3_RUN) RUN_LOG_NAME_STEM=7_1_eco3_patch ECO3_STEP=patch \
	  ECO3_START=$(abspath $(ECO3_START)) ECO3_MAP=$(abspath $(ECO3_MAP)) ECO3_PATCHED=$(ECO3_PATCHED)
	$(ECO3_RUN) RUN_LOG_NAME_STEM=7_2_eco3_route ECO3_STEP=route ECO3_PATCHED=$(ECO3_PATCHED) \
	  ECO3_ROUTED=$(ECO3_ROUTED) ECO3_BOTTOM_LAYER=$(ECO3_BOTTOM_LAYER) ECO3_BLOCK_MARGIN=$(ECO3_BLOCK_MARGIN) \
	  ECO3_CUT_SPACING=$(ECO3_CUT_SPACING) ECO3_LAYER_ADJUSTMENT=$(ECO3_LAYER_ADJUSTMENT)
	python3 scripts/def_splice.py splice --patched $(ECO3_PATCHED) --routed $(ECO3_ROUTED) --nets $(ECO3_NETS) \
	  --lef $(ECO2_TECH_LEF) --out $(ECO3_SPLICED) > $(ECO3_LOGS)/7_3_eco3_splice.log; \
	  status=$$?; cat $(ECO3_LOGS)/7_3_eco3_splice.log; exit $$status
	$(ECO3_RUN) RUN_LOG_NAME_STEM=7_4_eco3_final ECO3_STEP=final ECO3_SPLICED=$(ECO3_SPLICED) \
	  ECO3_FINAL_DEF=$(ECO3_FINAL).def ECO3_FINAL_ODB=$(ECO3_FINAL).odb \
	  ECO3_SDC=$(abspath $(ECO3_SDC)) ECO3_SHIFT_SDC=$(abspath $(ECO3_SHIFT_SDC))
	$(ECO3_COMPARE) --final $(ECO3_FINAL).def > $(ECO3_LOGS)/7_5_eco3_compare.log; \
	  status=$$?; cat $(ECO3_LOGS)/7_5_eco3_compare.log; exit $$status
	cp $(ECO3_FINAL).odb $(ECO3_RESULTS)/6_1_fill.odb
	cp $(ECO3_START_SDC) $(ECO3_RESULTS)/6_1_fill.sdc
	$(ECO3_FLOW) do-6_report do-gds
	cp $(ECO3_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/6_final.sdc
	$(ECO3_COMPARE) --final $(ECO3_RESULTS)/6_final.def > $(ECO3_LOGS)/7_6_eco3_compare_final.log; \
	  status=$$?; cat $(ECO3_LOGS)/7_6_eco3_compare_final.log; exit $$status
	@echo "eco3 layout: $$(( $$(date +%s) - $$(cat $(ECO3_LOGS)/eco3_start.time) )) s"

# NEXT-STATE CONES
# The spare map against the synthesis of release 2.3's RTL: without the map
# exactly the sinks of eco/eco3/changed_cones.txt differ from release 2.2's
# layout, with it none do, and the spare flop follows the clear request
# that it copies.
ECO3_CONES_OUT   = $(ECO3_DIR)/cones.txt
ECO3_CONES_CLONE = spare53_sdfhx1_1=u_panel_fifo.u_link_clear.core_clear_req

.PHONY: eco3-cones
eco3-cones: $(ECO3_NETLIST)
	@mkdir -p $(ECO3_DIR)
	$(ECO_CONES_RUN) --start $(ECO3_START_RESULTS)/6_final.v --target $(ECO3_NETLIST) --edits $(ECO3_MAP) \
	  --clone $(ECO3_CONES_CLONE) --expect-changed eco/eco3/changed_cones.txt --vectors $(ECO_CONES_VECTORS) \
	  > $(ECO3_CONES_OUT) 2>&1; status=$$?; grep -v '^  differs' $(ECO3_CONES_OUT); exit $$status

# RELEASE 2.3 PARTS
# The revision's sign-off configuration, release 2.2's own checks on the
# revision's layout with the spare check holding the used spares, the cone
# comparison, the tables, the hand-off views and their read-back, the LEF
# comparison by edge and order, the ready bound on the final netlist and the
# picture with the used spares and rerouted nets.
ECO3_HANDOFF  = build/handoff_eco3
ECO3_OWN_DIR  = build/own_eco3
ECO3_OWN_ARGS = OWN_VARIANT=$(ECO3_VARIANT) OWN_DIR=$(ECO3_OWN_DIR) OWN_REPORTS=$(AREA_REPORTS) \
  OWN_LOGS="$(AREA_LOGS) $(AREA_ECO_LOGS) $(ECO3_LOGS)" SCAN_SHIFT_CHAINS=$(AREA_REPORTS)/scan_chains.txt \
  CLOCK_PLAN_TABLE=doc/clock_plan_table_eco3.rst CLOCK_PLAN_SCHEDULE=$(AREA_CLOCK_PLAN) \
  CLOCK_PLAN_FUNC_SDC=$(GRADE_SDC)
ECO3_HANDOFF_ARGS = HANDOFF_VARIANT=$(ECO3_VARIANT) HANDOFF_DIR=$(ECO3_HANDOFF) \
  FLOW_SDC=$(AREA_FLOW_SDC) SHIFT_SDC=$(AREA_SHIFT_SDC) NETLIST=$(ECO3_NETLIST)
POWER_TABLE_ECO3       ?= build/signoff/$(DESIGN)_eco3
POWER_TABLE_ECO3_LABEL ?=

.PHONY: eco3 eco3-signoff-check eco3-own-checks eco3-own-block eco3-spare-check eco3-check-floorplan \
        eco3-integration-tables eco3-handoff eco3-handoff-check eco3-lef-check eco3-ready-bound-netlist \
        eco3-image power-table-eco3

eco3-signoff-check:
	signoff run signoff/$(DESIGN)_eco3.toml -v

eco3-own-checks: $(ECO3_DESIGN)
	$(call own_run_all,eco3-own-block eco3-spare-check eco3-cones eco3-check-floorplan,eco3 own checks)

eco3-own-block:
	$(MAKE) --no-print-directory own-checks $(ECO3_OWN_ARGS) OWN_RTL="$$($(ECO3_FILES))"

eco3-spare-check:
	$(MAKE) --no-print-directory spare-check SPARE_CHECK_DEF=$(ECO3_RESULTS)/6_final.def \
	  SPARE_CHECK_SITES=$(AREA_REPORTS)/spare_sites.txt SPARE_CHECK_USED=eco/eco3/spare_used.txt \
	  SPARE_CHECK_OUT=$(ECO3_OWN_DIR)/spare_check.txt

# The floorplan rules hold on the placement, which the revision keeps: the
# check reads release 2.2's placed DEF, which its flow gate writes.
eco3-check-floorplan:
	$(MAKE) --no-print-directory area-check-floorplan

eco3-integration-tables:
	$(MAKE) --no-print-directory integration-tables $(ECO3_OWN_ARGS) INTEGRATION_REPORTS=$(AREA_REPORTS) \
	  INTEGRATION_TABLES=doc/integration_tables_eco3.rst

eco3-handoff:
	$(MAKE) --no-print-directory handoff $(ECO3_HANDOFF_ARGS)

eco3-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(ECO3_HANDOFF_ARGS) \
	  HANDOFF_SIGNOFF_REPORT=build/signoff/$(DESIGN)_eco3/report.json

eco3-lef-check:
	python3 scripts/lef_compare.py --pins-by-edge --reference $(HANDOFF_DIR)/$(DESIGN).lef \
	  --revision $(ECO3_HANDOFF)/$(DESIGN).lef

eco3-ready-bound-netlist:
	$(MAKE) --no-print-directory test-ready-bound-netlist READY_BOUND_NETLIST=$(ECO3_RESULTS)/6_final.v

eco3-image:
	$(call layout_image,$(ECO3_RESULTS)/6_final.def,$(abspath doc/layout_eco3.png),release 2.3 layout,7_9_eco3_image,$(abspath eco/eco3/spare_used.txt),$(ECO3_NETS))

power-table-eco3:
	@test -n "$(POWER_TABLE_ECO3_LABEL)" || { echo "power table: FAIL name the run in POWER_TABLE_ECO3_LABEL"; exit 1; }
	$(POWER_TABLE_RUN) $(POWER_TABLE_ECO3) doc/power_table_eco3.rst --title "Release 2.3 power" \
	  --label "$(POWER_TABLE_ECO3_LABEL)" --min-attributed 90

# Release 2.3 from a clean checkout: release 2.2 with its views and parts
# that the revision's checks read (the placed DEF for the floorplan check),
# release 2.3's sources and synthesis, the metal-only stage, then every part
# whatever the others give.
ECO3_PARTS = eco3-signoff-check eco3-own-checks eco3-integration-tables eco3-handoff eco3-handoff-check \
  eco3-lef-check eco3-ready-bound-netlist eco3-image
eco3:
	$(MAKE) --no-print-directory signoff-layout
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory lowpower-synth
	$(MAKE) --no-print-directory area-layout
	$(MAKE) --no-print-directory eco3-synth
	$(MAKE) --no-print-directory eco3-layout
	$(call own_run_all,$(ECO3_PARTS),make eco3)

# FAILURE CASES OF THE CLONE
# The pair in tests/cases/eco_cones_clone maps a NOR2 and a spare flop that
# copies a register; it must pass, and each case damages the map or the
# copy's entry (clone.txt) so that the comparison fails with every
# 'Expected:' line that it gives.
ECO3_CLONE_DIR   = tests/cases/eco_cones_clone
ECO3_CLONE_CASES = $(wildcard $(ECO3_CLONE_DIR)/*.sed)
ECO3_CLONE_OUT   = build/eco_cones_clone_cases
ECO3_CLONE_FILES = start.v target.v map.txt changed.txt clone.txt
ECO3_CLONE_RUN   = $(ECO_CONES_RUN) --min-sinks 1 --vectors 64

define eco3_clone_run
$(ECO3_CLONE_RUN) --start $(1)/start.v --target $(1)/target.v --edits $(1)/map.txt \
  --expect-changed $(1)/changed.txt $$(sed 's/^/--clone /' $(1)/clone.txt) > $(1)/run.log 2>&1
endef

.PHONY: test-eco-cones-clone
test-eco-cones-clone:
	@test -n "$(ECO3_CLONE_CASES)"
	@rm -rf $(ECO3_CLONE_OUT); mkdir -p $(ECO3_CLONE_OUT)/pair
	@cp $(addprefix $(ECO3_CLONE_DIR)/,$(ECO3_CLONE_FILES)) $(ECO3_CLONE_OUT)/pair/
	@$(call eco3_clone_run,$(ECO3_CLONE_OUT)/pair) || { cat $(ECO3_CLONE_OUT)/pair/run.log; echo "NOT PASSED: the undamaged pair"; exit 1; }
	@grep -qF 'eco cones: clone spare00_sdfhx1_1 follows req_q' $(ECO3_CLONE_OUT)/pair/run.log || \
	  { cat $(ECO3_CLONE_OUT)/pair/run.log; echo "NOT PASSED: the pair's copy was not checked"; exit 1; }
	@for case in $(ECO3_CLONE_CASES); do \
	  name=$$(basename $$case .sed); dir=$(ECO3_CLONE_OUT)/$$name; \
	  damaged=$$(sed -n 's/^# Damages: //p' $$case); \
	  test -f $(ECO3_CLONE_DIR)/$$damaged || { echo "NO DAMAGE: $$case"; exit 1; }; \
	  mkdir -p $$dir; cp $(addprefix $(ECO3_CLONE_DIR)/,$(ECO3_CLONE_FILES)) $$dir/; \
	  sed -f $$case $(ECO3_CLONE_DIR)/$$damaged > $$dir/$$damaged; \
	  if cmp -s $$dir/$$damaged $(ECO3_CLONE_DIR)/$$damaged; then echo "NO DAMAGE: $$case left $$damaged as it was"; exit 1; fi; \
	  if $(call eco3_clone_run,$$dir); then echo "NOT CAUGHT: $$case passed"; exit 1; fi; \
	  sed -n 's/^# Expected: //p' $$case | while read -r expected; do \
	    grep -qF -- "$$expected" $$dir/run.log || { echo "NOT CAUGHT: $$case ($$expected)"; exit 1; }; \
	  done || exit 1; \
	  echo "caught $$case: $$(grep -m1 -F 'eco cones: FAIL' $$dir/run.log)"; \
	done
