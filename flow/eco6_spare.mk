# RELEASE 2.6 METAL-ONLY REVISION, FIRST RTL VERSION
# The Makefile does not include this file: release 2.6 is laid out anew
# (flow/eco6.mk), because its final RTL adds flops. It runs at commit 538ce0a,
# whose RTL patch the spare map eco/eco6/spare_map.txt implements.
# Release 2.5's layout with the repair of a live frame start behind a layout
# restart that waits for the buffer to drain, and the ID 0x5742_0206. The
# eighth set of patches (eco/eco6/) goes on after release 2.5's to a copy,
# whose synthesis with unit names is the netlist that sign-off's equivalence
# proves the spare-mapped layout against.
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

# The same synthesis as release 2.5's: the 833 ps constraints and unit names.
eco6-synth: $(ECO6_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO6_DIR)/synth SYNTH_FILES="$$($(ECO6_FILES))" \
	  SYNTH_FUNC_SDC=$(GRADE_SDC) SYNTH_UNIT_NAMES=1 NETLIST=$(ECO6_NETLIST)

# The function checks of release 2.6's configuration, which CI runs.
eco6-function: $(ECO6_DESIGN)
	signoff run signoff/$(DESIGN)_eco6.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/eco6_function

# PRE-ROUTE TIMING
# Each new path of the spare map at SS and FF in both modes, beside release
# 2.5's paths through the same pins, with release 2.5's extracted parasitics
# on every net they hold and the new nets estimated from the placement, by
# release 2.3's script (flow/eco3_timing.tcl).
ECO6_START_VARIANT ?= $(ECO5_ECO_VARIANT)
ECO6_START_RESULTS ?= $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(ECO6_START_VARIANT)
ECO6_START_REPORTS ?= $(ECO5_REPORTS)
ECO6_MAP           ?= eco/eco6/spare_map.txt
ECO6_PLAN_DIR       = $(ECO6_DIR)/plan_timing
ECO6_PLAN_NEW      ?= spare12_nand2x1_1/Y spare12_invx2_1/Y spare12_nand2x1_2/Y spare12_invx2_2/Y \
  spare11_xor2x2_1/Y spare22_xor2x2_1/Y spare22_nor2x1_1/Y spare22_nand2x1_1/Y spare22_invx2_1/Y \
  spare22_nand2x1_2/Y spare22_invx2_2/Y spare23_invx2_1/Y spare23_nor2x1_1/Y spare13_invx2_1/Y \
  spare13_aoi21x1_1/Y spare14_nor2x1_1/Y spare52_nand2x1_1/Y spare52_invx2_1/Y
ECO6_PLAN_PINS     ?= _4493_/A3 _4493_/B3 u_write_buffer.u_admission._0471_/A u_write_buffer.u_admission._0480_/B \
  u_write_buffer.u_token_queue._078_/C u_write_buffer.u_token_queue._078_/D u_register_port._0866_/C \
  u_register_port._0889_/B1
ECO6_PLAN_ENDS     ?= u_write_buffer.u_admission.*/D u_write_buffer.u_admission.u_occupancy.*/D \
  u_write_buffer.u_frame_queue.*/D u_write_buffer.u_frame_queue.g_entry*.u_gate.u_icg/ENA \
  u_write_buffer.u_token_queue.*/D u_write_buffer.u_token_queue.g_entry*.u_gate.u_icg/ENA \
  u_write_buffer.u_token_queue.g_entry*.entry_q*/D u_open_frames.open_*/D u_color_converter.wb*/D \
  u_register_port.rdata_q*/D bl_ready
ECO6_PLAN_RUNS      = $(foreach side,new old,$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(ECO6_PLAN_DIR)/$(side)_$(mode)_$(corner).tsv)))

.PHONY: eco6-plan-timing
eco6-plan-timing: $(ECO6_DESIGN)
	@test -f $(ECO6_START_RESULTS)/6_final.def || { echo "eco6 plan timing: no release 2.5 layout"; exit 1; }
	@mkdir -p $(ECO6_PLAN_DIR)
	@$(MAKE) --no-print-directory -j4 $(ECO6_PLAN_RUNS)
	@for run in $(ECO6_PLAN_RUNS); do echo "# $$(basename $$run .tsv)"; cat $$run; done

$(ECO6_PLAN_DIR)/%.tsv: FORCE
	@rm -f $@
	$(FLOW) FLOW_VARIANT=$(ECO6_START_VARIANT) NUM_CORES=1 LOG_DIR=$(abspath $(ECO6_PLAN_DIR)) run \
	  RUN_SCRIPT=$(abspath flow/eco3_timing.tcl) RUN_LOG_NAME_STEM=$* \
	  ECO3_CORNER=$(word 3,$(subst _, ,$*)) ECO3_DEF=$(ECO6_START_RESULTS)/6_final.def ECO3_MAP=$(abspath $(ECO6_MAP)) \
	  ECO3_APPLY=$(if $(filter new,$(word 1,$(subst _, ,$*))),1,0) \
	  ECO3_THROUGH='$(if $(filter shift,$(word 2,$(subst _, ,$*))),,$(if $(filter new,$(word 1,$(subst _, ,$*))),$(ECO6_PLAN_NEW)) $(ECO6_PLAN_PINS))' \
	  ECO3_TO='$(ECO6_PLAN_ENDS)' \
	  ECO3_SDC=$(abspath $(if $(filter shift,$(word 2,$(subst _, ,$*))),$(ECO5_SHIFT_SDC),$(ECO5_SDC))) \
	  ECO3_SPEF=$(ECO6_START_RESULTS)/6_final.spef ECO3_OUT=$(abspath $@) > /dev/null

# RELEASE 2.6 LAYOUT
# The spare map is applied to release 2.5's database as the flow variant
# eco6 by release 2.3's metal-only stage (flow/eco3.tcl), whose variables
# keep their names. The final report and GDS come from the flow's own steps.
ECO6_START       ?= $(ECO6_START_RESULTS)/6_final.odb
ECO6_START_DEF   ?= $(ECO6_START:.odb=.def)
ECO6_START_SDC   ?= $(ECO6_START:.odb=.sdc)
ECO6_VARIANT     ?= eco6
ECO6_RESULTS     ?= $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(ECO6_VARIANT)
ECO6_REPORTS     ?= $(abspath $(FLOW_WORK))/reports/asap7/$(DESIGN)/$(ECO6_VARIANT)
ECO6_LOGS        ?= $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/$(ECO6_VARIANT)
ECO6_CORES       ?= 4

# Five nets that lose a pin (accept's !no_word term, closes, the converter
# marker's old D, the read bit's AND5 and restart_done's QN) carry wiring on
# M5 and M6, so the changed nets route on M2 to M6, and every shape on M7 to
# M9 and the vias from M6 up stay.
ECO6_TOP_LAYER ?= M6
ECO6_FROZEN    ?= M7 M8 M9 V6 V7 V8
ECO6_NETS       = $(ECO6_REPORTS)/eco6_nets.txt
ECO6_FLAGS      = $(ECO6_RESULTS)/7_eco6_flags.txt
ECO6_PATCHED    = $(ECO6_RESULTS)/7_eco6_patched.def
ECO6_ROUTED     = $(ECO6_RESULTS)/7_eco6_routed.def
ECO6_SPLICED    = $(ECO6_RESULTS)/7_eco6_spliced.def
ECO6_FINAL      = $(ECO6_RESULTS)/7_eco6_final
ECO6_COMPARE    = python3 scripts/def_splice.py compare --start $(ECO6_START_DEF) --nets $(ECO6_NETS) \
  --lef $(ECO2_TECH_LEF) --frozen $(ECO6_FROZEN)

ECO6_FLOW = $(AREA_FLOW) FLOW_VARIANT=$(ECO6_VARIANT) NUM_CORES=$(ECO6_CORES) \
  NETLIST=$(abspath $(ECO6_NETLIST)) FLOW_SDC=$(abspath $(ECO6_SDC))
ECO6_RUN  = $(ECO6_FLOW) run RUN_SCRIPT=$(abspath flow/eco3.tcl) \
  ECO3_NETS=$(ECO6_NETS) ECO3_FLAGS=$(ECO6_FLAGS) ECO3_TOP_LAYER=$(ECO6_TOP_LAYER)

.PHONY: eco6-layout
eco6-layout:
	test -f $(ECO6_START)
	test -f $(ECO6_START_DEF)
	test -f $(ECO6_START_SDC)
	test -f $(ECO6_SDC)
	test -f $(ECO6_SHIFT_SDC)
	rm -rf $(ECO6_RESULTS) $(ECO6_REPORTS) $(ECO6_LOGS)
	mkdir -p $(ECO6_RESULTS) $(ECO6_REPORTS) $(ECO6_LOGS)
	@date +%s > $(ECO6_LOGS)/eco6_start.time
	$(ECO6_RUN) RUN_LOG_NAME_STEM=7_1_eco6_patch ECO3_STEP=patch \
	  ECO3_START=$(abspath $(ECO6_START)) ECO3_MAP=$(abspath $(ECO6_MAP)) ECO3_PATCHED=$(ECO6_PATCHED)
	$(ECO6_RUN) RUN_LOG_NAME_STEM=7_2_eco6_route ECO3_STEP=route ECO3_PATCHED=$(ECO6_PATCHED) \
	  ECO3_ROUTED=$(ECO6_ROUTED) ECO3_BOTTOM_LAYER=$(ECO3_BOTTOM_LAYER) ECO3_BLOCK_MARGIN=$(ECO3_BLOCK_MARGIN) \
	  ECO3_CUT_SPACING=$(ECO3_CUT_SPACING) ECO3_LAYER_ADJUSTMENT=$(ECO3_LAYER_ADJUSTMENT)
	python3 scripts/def_splice.py splice --patched $(ECO6_PATCHED) --routed $(ECO6_ROUTED) --nets $(ECO6_NETS) \
	  --lef $(ECO2_TECH_LEF) --out $(ECO6_SPLICED) > $(ECO6_LOGS)/7_3_eco6_splice.log; \
	  status=$$?; cat $(ECO6_LOGS)/7_3_eco6_splice.log; exit $$status
	$(ECO6_RUN) RUN_LOG_NAME_STEM=7_4_eco6_final ECO3_STEP=final ECO3_SPLICED=$(ECO6_SPLICED) \
	  ECO3_FINAL_DEF=$(ECO6_FINAL).def ECO3_FINAL_ODB=$(ECO6_FINAL).odb \
	  ECO3_SDC=$(abspath $(ECO6_SDC)) ECO3_SHIFT_SDC=$(abspath $(ECO6_SHIFT_SDC))
	$(ECO6_COMPARE) --final $(ECO6_FINAL).def > $(ECO6_LOGS)/7_5_eco6_compare.log; \
	  status=$$?; cat $(ECO6_LOGS)/7_5_eco6_compare.log; exit $$status
	cp $(ECO6_FINAL).odb $(ECO6_RESULTS)/6_1_fill.odb
	cp $(ECO6_START_SDC) $(ECO6_RESULTS)/6_1_fill.sdc
	$(ECO6_FLOW) do-6_report do-gds
	cp $(ECO6_RESULTS)/6_1_fill.sdc $(ECO6_RESULTS)/6_final.sdc
	$(ECO6_COMPARE) --final $(ECO6_RESULTS)/6_final.def > $(ECO6_LOGS)/7_6_eco6_compare_final.log; \
	  status=$$?; cat $(ECO6_LOGS)/7_6_eco6_compare_final.log; exit $$status
	@echo "eco6 layout: $$(( $$(date +%s) - $$(cat $(ECO6_LOGS)/eco6_start.time) )) s"

# NEXT-STATE CONES
# The spare map against the synthesis of release 2.6's RTL: without the map
# exactly the sinks of eco/eco6/changed_cones.txt differ from release 2.5's
# layout, and with it none do.
ECO6_CONES_OUT = $(ECO6_DIR)/cones.txt

.PHONY: eco6-cones
eco6-cones: $(ECO6_NETLIST)
	@mkdir -p $(ECO6_DIR)
	$(ECO_CONES_RUN) --start $(ECO6_START_RESULTS)/6_final.v --target $(ECO6_NETLIST) --edits $(ECO6_MAP) \
	  --expect-changed eco/eco6/changed_cones.txt --vectors $(ECO_CONES_VECTORS) \
	  > $(ECO6_CONES_OUT) 2>&1; status=$$?; grep -v '^  differs' $(ECO6_CONES_OUT); exit $$status

# RELEASE 2.6 PARTS
# As for release 2.4: the revision's sign-off configuration, release 2.5's
# own checks on the revision's layout with the spare check holding the used
# spares, the cone comparison, the tables, the hand-off views and their
# read-back, the LEF comparison by edge and order, the ready bound on the
# final netlist and the picture with the used spares and rerouted nets.
ECO6_SPARE_USED = eco/eco6/spare_used.txt
ECO6_HANDOFF    = build/handoff_eco6
ECO6_OWN_DIR    = build/own_eco6
ECO6_OWN_ARGS   = OWN_VARIANT=$(ECO6_VARIANT) OWN_DIR=$(ECO6_OWN_DIR) OWN_REPORTS=$(ECO6_START_REPORTS) \
  OWN_LOGS="$(ECO5_LOGS) $(ECO5_ECO_LOGS) $(ECO6_LOGS)" SCAN_SHIFT_CHAINS=$(ECO6_START_REPORTS)/scan_chains.txt \
  CLOCK_PLAN_TABLE=doc/clock_plan_table_eco6.rst CLOCK_PLAN_SCHEDULE=$(AREA_CLOCK_PLAN) \
  CLOCK_PLAN_FUNC_SDC=$(GRADE_SDC)
ECO6_HANDOFF_ARGS = HANDOFF_VARIANT=$(ECO6_VARIANT) HANDOFF_DIR=$(ECO6_HANDOFF) \
  FLOW_SDC=$(ECO6_SDC) SHIFT_SDC=$(ECO6_SHIFT_SDC) NETLIST=$(ECO6_NETLIST)
POWER_TABLE_ECO6       ?= build/signoff/$(DESIGN)_eco6
POWER_TABLE_ECO6_LABEL ?=

.PHONY: eco6 eco6-signoff-check eco6-own-checks eco6-own-block eco6-spare-check eco6-check-floorplan \
        eco6-integration-tables eco6-handoff eco6-handoff-check eco6-lef-check eco6-ready-bound-netlist \
        eco6-image power-table-eco6

eco6-signoff-check:
	signoff run signoff/$(DESIGN)_eco6.toml -v

eco6-own-checks: $(ECO6_DESIGN)
	$(call own_run_all,eco6-own-block eco6-spare-check eco6-cones eco6-check-floorplan,eco6 own checks)

eco6-own-block:
	$(MAKE) --no-print-directory own-checks $(ECO6_OWN_ARGS) OWN_RTL="$$($(ECO6_FILES))"

eco6-spare-check:
	$(MAKE) --no-print-directory spare-check SPARE_CHECK_DEF=$(ECO6_RESULTS)/6_final.def \
	  SPARE_CHECK_SITES=$(ECO6_START_REPORTS)/spare_sites.txt SPARE_CHECK_USED=$(ECO6_SPARE_USED) \
	  SPARE_CHECK_OUT=$(ECO6_OWN_DIR)/spare_check.txt

# The floorplan rules hold on the placement, which the revision keeps: the
# check reads release 2.5's placed DEF, which its flow gate writes.
eco6-check-floorplan:
	$(MAKE) --no-print-directory eco5-check-floorplan

eco6-integration-tables:
	$(MAKE) --no-print-directory integration-tables $(ECO6_OWN_ARGS) INTEGRATION_REPORTS=$(ECO6_START_REPORTS) \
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
	$(MAKE) --no-print-directory test-ready-bound-netlist READY_BOUND_NETLIST=$(ECO6_RESULTS)/6_final.v

eco6-image:
	$(call layout_image,$(ECO6_RESULTS)/6_final.def,$(abspath doc/layout_eco6.png),release 2.6 layout,7_9_eco6_image,$(abspath $(ECO6_SPARE_USED)),$(ECO6_NETS))

power-table-eco6:
	@test -n "$(POWER_TABLE_ECO6_LABEL)" || { echo "power table: FAIL name the run in POWER_TABLE_ECO6_LABEL"; exit 1; }
	$(POWER_TABLE_RUN) $(POWER_TABLE_ECO6) doc/power_table_eco6.rst --title "Release 2.6 power" \
	  --label "$(POWER_TABLE_ECO6_LABEL)" --min-attributed 90

# Release 2.6 from a clean checkout: release 2.5 as make eco5 builds it, with
# release 1.0's views for the LEF comparison, release 2.6's sources and
# synthesis, the metal-only stage, then every part whatever the others give.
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
	$(MAKE) --no-print-directory eco6-synth
	$(MAKE) --no-print-directory eco6-layout
	$(call own_run_all,$(ECO6_PARTS),make eco6)

