# RELEASE 1.3 LAYOUT
# The spare map is applied to the release 1.2 database as the flow variant
# eco2, whose final report and GDS come from the flow's own steps.
ECO2_START       ?= $(SPARE_ECO_RESULTS)/6_final.odb
ECO2_START_DEF   ?= $(ECO2_START:.odb=.def)
ECO2_START_SDC   ?= $(ECO2_START:.odb=.sdc)
ECO2_MAP         ?= eco/eco2/spare_map.txt
ECO2_SDC         ?= $(ECO2_DIR)/synth/$(DESIGN).sdc
ECO2_SHIFT_SDC   ?= $(ECO2_DIR)/synth/$(DESIGN)_shift.sdc
ECO2_VARIANT     ?= eco2
ECO2_RESULTS     ?= $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(ECO2_VARIANT)
ECO2_REPORTS     ?= $(abspath $(FLOW_WORK))/reports/asap7/$(DESIGN)/$(ECO2_VARIANT)
ECO2_LOGS        ?= $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/$(ECO2_VARIANT)
ECO2_CORES       ?= 4
ECO2_TECH_LEF     = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# The changed nets route on M2 to M4 (pins are reached on M1), and every
# shape on M5 to M9 and the vias above M4 must stay.
ECO2_BOTTOM_LAYER = M2
ECO2_TOP_LAYER    = M4
ECO2_FROZEN       = M5 M6 M7 M8 M9 V4 V5 V6 V7 V8

# V4 is blocked within 10 um of the changed nets, with openings of the
# technology's 0.034 um cut spacing around the cuts already there.
ECO2_BLOCK_MARGIN = 10
ECO2_CUT_SPACING  = 0.034

# The platform's global-route adjustment.
ECO2_LAYER_ADJUSTMENT = 0.25

ECO2_NETS     = $(ECO2_REPORTS)/eco2_nets.txt
ECO2_FLAGS    = $(ECO2_RESULTS)/7_eco2_flags.txt
ECO2_PATCHED  = $(ECO2_RESULTS)/7_eco2_patched.def
ECO2_ROUTED   = $(ECO2_RESULTS)/7_eco2_routed.def
ECO2_SPLICED  = $(ECO2_RESULTS)/7_eco2_spliced.def
ECO2_FINAL    = $(ECO2_RESULTS)/7_eco2_final
ECO2_COMPARE  = python3 scripts/def_splice.py compare --start $(ECO2_START_DEF) --nets $(ECO2_NETS) \
  --lef $(ECO2_TECH_LEF) --frozen $(ECO2_FROZEN)

ECO2_FLOW = $(FLOW) FLOW_VARIANT=$(ECO2_VARIANT) NUM_CORES=$(ECO2_CORES)
ECO2_RUN  = $(ECO2_FLOW) run RUN_SCRIPT=$(abspath flow/eco2.tcl) \
  ECO2_NETS=$(ECO2_NETS) ECO2_FLAGS=$(ECO2_FLAGS) ECO2_TOP_LAYER=$(ECO2_TOP_LAYER)

.PHONY: eco2-layout test-def-splice

# The router moves the wires of other nets to make way, so the changed nets
# are routed in a scratch session from the patched DEF, where every other net
# is special wiring. Their routes are spliced into the patched DEF, and the
# final database is read from that. It becomes 6_1_fill.odb only once its
# DEF keeps every other net, cell, supply and upper-layer shape of the start.
eco2-layout:
	test -f $(ECO2_START)
	test -f $(ECO2_START_DEF)
	test -f $(ECO2_START_SDC)
	test -f $(ECO2_SDC)
	test -f $(ECO2_SHIFT_SDC)
	rm -rf $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	@date +%s > $(ECO2_LOGS)/eco2_start.time
	$(ECO2_RUN) RUN_LOG_NAME_STEM=7_1_eco2_patch ECO2_STEP=patch \
	  ECO2_START=$(abspath $(ECO2_START)) ECO2_MAP=$(abspath $(ECO2_MAP)) ECO2_PATCHED=$(ECO2_PATCHED)
	$(ECO2_RUN) RUN_LOG_NAME_STEM=7_2_eco2_route ECO2_STEP=route ECO2_PATCHED=$(ECO2_PATCHED) \
	  ECO2_ROUTED=$(ECO2_ROUTED) ECO2_BOTTOM_LAYER=$(ECO2_BOTTOM_LAYER) ECO2_BLOCK_MARGIN=$(ECO2_BLOCK_MARGIN) \
	  ECO2_CUT_SPACING=$(ECO2_CUT_SPACING) ECO2_LAYER_ADJUSTMENT=$(ECO2_LAYER_ADJUSTMENT)
	python3 scripts/def_splice.py splice --patched $(ECO2_PATCHED) --routed $(ECO2_ROUTED) --nets $(ECO2_NETS) \
	  --lef $(ECO2_TECH_LEF) --out $(ECO2_SPLICED) > $(ECO2_LOGS)/7_3_eco2_splice.log; \
	  status=$$?; cat $(ECO2_LOGS)/7_3_eco2_splice.log; exit $$status
	$(ECO2_RUN) RUN_LOG_NAME_STEM=7_4_eco2_final ECO2_STEP=final ECO2_SPLICED=$(ECO2_SPLICED) \
	  ECO2_FINAL_DEF=$(ECO2_FINAL).def ECO2_FINAL_ODB=$(ECO2_FINAL).odb \
	  ECO2_SDC=$(abspath $(ECO2_SDC)) ECO2_SHIFT_SDC=$(abspath $(ECO2_SHIFT_SDC))
	$(ECO2_COMPARE) --final $(ECO2_FINAL).def > $(ECO2_LOGS)/7_5_eco2_compare.log; \
	  status=$$?; cat $(ECO2_LOGS)/7_5_eco2_compare.log; exit $$status
	cp $(ECO2_FINAL).odb $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO2_START_SDC) $(ECO2_RESULTS)/6_1_fill.sdc
	$(ECO2_FLOW) do-6_report do-gds
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ECO2_COMPARE) --final $(ECO2_RESULTS)/6_final.def > $(ECO2_LOGS)/7_6_eco2_compare_final.log; \
	  status=$$?; cat $(ECO2_LOGS)/7_6_eco2_compare_final.log; exit $$status
	@echo "eco2 layout: $$(( $$(date +%s) - $$(cat $(ECO2_LOGS)/eco2_start.time) )) s"

# FAILURE CASES
# The fixture in tests/cases/def_splice is a small start, its patched copy
# and a scratch route. Splicing and comparing it must pass, and each case
# damages one of its files ('# Damages:') so that one of the two fails with
# every 'Expected:' line that it gives.
ECO2_CASE_DIR  = tests/cases/def_splice
ECO2_CASES     = $(wildcard $(ECO2_CASE_DIR)/*.sed)
ECO2_CASES_OUT = $(ECO2_DIR)/def_splice_cases
ECO2_CASE_FILES = start.def patched.def routed.def nets.txt

define eco2_case_run
python3 scripts/def_splice.py splice --patched $(1)/patched.def --routed $(1)/routed.def --nets $(1)/nets.txt \
  --lef $(ECO2_TECH_LEF) --out $(1)/final.def > $(1)/run.log 2>&1 && \
python3 scripts/def_splice.py compare --start $(1)/start.def --final $(1)/final.def --nets $(1)/nets.txt \
  --lef $(ECO2_TECH_LEF) --frozen $(ECO2_FROZEN) >> $(1)/run.log 2>&1
endef

test-def-splice:
	@test -n "$(ECO2_CASES)"
	@rm -rf $(ECO2_CASES_OUT); mkdir -p $(ECO2_CASES_OUT)/pair
	@cp $(addprefix $(ECO2_CASE_DIR)/,$(ECO2_CASE_FILES)) $(ECO2_CASES_OUT)/pair/
	@$(call eco2_case_run,$(ECO2_CASES_OUT)/pair) || { cat $(ECO2_CASES_OUT)/pair/run.log; echo "NOT PASSED: the undamaged fixture"; exit 1; }
	@for case in $(ECO2_CASES); do \
	  name=$$(basename $$case .sed); dir=$(ECO2_CASES_OUT)/$$name; \
	  damaged=$$(sed -n 's/^# Damages: //p' $$case); \
	  test -f $(ECO2_CASE_DIR)/$$damaged || { echo "NO DAMAGE: $$case"; exit 1; }; \
	  mkdir -p $$dir; cp $(addprefix $(ECO2_CASE_DIR)/,$(ECO2_CASE_FILES)) $$dir/; \
	  sed -f $$case $(ECO2_CASE_DIR)/$$damaged > $$dir/$$damaged; \
	  if cmp -s $$dir/$$damaged $(ECO2_CASE_DIR)/$$damaged; then echo "NO DAMAGE: $$case left $$damaged as it was"; exit 1; fi; \
	  if $(call eco2_case_run,$$dir); then echo "NOT CAUGHT: $$case passed"; exit 1; fi; \
	  sed -n 's/^# Expected: //p' $$case | while read -r expected; do \
	    grep -qF -- "$$expected" $$dir/run.log || { echo "NOT CAUGHT: $$case ($$expected)"; exit 1; }; \
	  done || exit 1; \
	  echo "caught $$case: $$(grep -m1 -F ': FAIL' $$dir/run.log)"; \
	done
