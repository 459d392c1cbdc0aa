DESIGN   = dipladenia_wb
NETLIST   ?= build/synth/$(DESIGN).v
FLOW_SDC  ?= build/synth/$(DESIGN).sdc
SHIFT_SDC ?= build/synth/$(DESIGN)_shift.sdc

# Tool choice and the synthesis rules.
-include tools/tools.mk

# Own checks beside the sign-off command.
-include scripts/scripts.mk

# Tables of the integration notes, from the final layout.
-include scripts/docs.mk

# LAYOUT FLOW
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_CORES ?= 8
RESULTS  = $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/base
REPORTS  = $(abspath $(FLOW_WORK))/reports/asap7/$(DESIGN)/base
LOGS     = $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/base
PLACED_DEF = $(abspath $(FLOW_WORK))/$(DESIGN).placed.def
PLACED_NETLIST = $(abspath $(FLOW_WORK))/$(DESIGN).placed.v

# The flow takes the netlist as it is and must not run its own synthesis,
# so its first results are marked as up to date (-o).
# The platform bars clock gates from every step, which leaves the tree
# builder unable to size them (110 ps more clk_core insertion): its list
# is given here without them, as only the command line overrides it.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF*
FLOW_ARGS = --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  NUM_CORES=$(FLOW_CORES) \
  NETLIST=$(abspath $(NETLIST)) \
  FLOW_SDC=$(abspath $(FLOW_SDC)) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
FLOW = $(MAKE) $(FLOW_ARGS) OPENROAD_EXE=$(OPENROAD_EXE)

.PHONY: synth floorplan place cts route gds eco handoff ci-flow flow-gate check-floorplan \
        place-report final-report eco-report place-image final-image test-check-floorplan test-flow-gate clean-flow

synth: $(NETLIST)

# A new netlist or SDC starts the layout over.
$(RESULTS)/1_2_yosys.v: $(NETLIST) $(FLOW_SDC)
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set (tools/tools.mk)"; exit 1; }
	rm -rf $(RESULTS) $(REPORTS) $(LOGS)
	mkdir -p $(RESULTS)
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	cp $(NETLIST) $@

floorplan: $(RESULTS)/1_2_yosys.v
	$(FLOW) floorplan

place: $(RESULTS)/1_2_yosys.v
	$(FLOW) place

cts: $(RESULTS)/1_2_yosys.v
	$(FLOW) cts

route: $(RESULTS)/1_2_yosys.v
	$(FLOW) route

gds: $(RESULTS)/1_2_yosys.v
	$(FLOW) finish

# ECO
# The routed layout is repaired once more with both modes timed together, as
# a variant of the flow whose final report and GDS come from the usual steps.
# Sign-off and the hand-off read this variant.
ECO_RESULTS = $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/eco
eco: $(SHIFT_SDC)
	test -f $(RESULTS)/6_final.odb
	$(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_1_eco \
	  ECO_START=$(RESULTS)/6_final.odb ECO_START_SDC=$(RESULTS)/6_final.sdc \
	  ECO_SDC=$(abspath $(FLOW_SDC)) ECO_SHIFT_SDC=$(abspath $(SHIFT_SDC)) SCAN_RECORD_DIR=$(REPORTS)
	$(FLOW) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# HAND-OFF VIEWS
# Each corner's timing view is written in a session that holds only that
# corner's libraries, from constraints without the port driving cells, which
# the integrating level supplies itself. The parasitics come from the open
# extractor on the final DEF, because the router's own extraction is not the
# one that sign-off times (hold at SS 0.66 ps apart on R7). The constraints of
# each mode and corner are written with every port delay resolved on the final
# layout, so that they read without the sign-off installation.
HANDOFF_DIR ?= build/handoff
HANDOFF_VARIANT ?= eco
HANDOFF_RESULTS = $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(HANDOFF_VARIANT)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD ?= openroad
HANDOFF_STA ?= sta
HANDOFF_OUT = $(abspath $(HANDOFF_DIR))
HANDOFF_DEF = $(HANDOFF_RESULTS)/6_final.def
HANDOFF_LOGS = $(HANDOFF_OUT)/logs
HANDOFF_RUN = $(MAKE) $(FLOW_ARGS) FLOW_VARIANT=$(HANDOFF_VARIANT) NUM_CORES=1 LOG_DIR=$(HANDOFF_LOGS) run
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(DESIGN)_$(mode)_$(corner).sdc))

handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
handoff_mode_sdc = $(abspath $(if $(filter shift,$(call handoff_mode,$(1))),$(SHIFT_SDC),$(FLOW_SDC)))

.PHONY: handoff handoff-check test-handoff-check

handoff: $(SHIFT_SDC)
	test -f $(HANDOFF_RESULTS)/6_final.gds
	test -f $(HANDOFF_DEF)
	mkdir -p $(HANDOFF_LOGS)
	rm -f $(HANDOFF_OUT)/$(DESIGN)_func.sdc $(HANDOFF_OUT)/$(DESIGN)_shift.sdc
	$(HANDOFF_RUN) OPENROAD_EXE=$(HANDOFF_OPENROAD) RUN_SCRIPT=$(abspath flow/handoff_parasitics.tcl) \
	  RUN_LOG_NAME_STEM=parasitics HANDOFF_DEF=$(HANDOFF_DEF) \
	  HANDOFF_SPEF=$(HANDOFF_OUT)/$(DESIGN)_slow.spef > /dev/null
	for corner in $(filter-out slow,$(HANDOFF_CORNERS)); do \
	  cp $(HANDOFF_OUT)/$(DESIGN)_slow.spef $(HANDOFF_OUT)/$(DESIGN)_$$corner.spef || exit 1; \
	done
	grep -v set_driving_cell $(FLOW_SDC) > $(HANDOFF_DIR)/$(DESIGN)_views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(FLOW) FLOW_VARIANT=$(HANDOFF_VARIANT) NUM_CORES=$(HANDOFF_THREADS) run RUN_SCRIPT=$(abspath flow/handoff_views.tcl) \
	    RUN_LOG_NAME_STEM=8_handoff_$$corner CORNERS=$$corner HANDOFF_CORNER=$$corner \
	    HANDOFF_DIR=$(HANDOFF_OUT) HANDOFF_SDC=$(HANDOFF_OUT)/$(DESIGN)_views.sdc \
	    || exit 1; \
	done
	$(MAKE) --no-print-directory -j$(HANDOFF_THREADS) $(HANDOFF_SDCS)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_DIR)/$(DESIGN).v
	ls -l $(HANDOFF_DIR)

# One session for each mode and corner, holding that corner alone.
$(HANDOFF_OUT)/$(DESIGN)_%.sdc: FORCE
	@rm -f $@
	$(HANDOFF_RUN) OPENROAD_EXE=$(HANDOFF_OPENROAD) RUN_SCRIPT=$(abspath flow/handoff_sdc.tcl) \
	  RUN_LOG_NAME_STEM=sdc_$* HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_MODE_SDC=$(call handoff_mode_sdc,$*) HANDOFF_DEF=$(HANDOFF_DEF) \
	  HANDOFF_SPEF=$(HANDOFF_OUT)/$(DESIGN)_$(call handoff_corner,$*).spef HANDOFF_OUT=$@ > /dev/null

# READ-BACK
# The views are read in fresh sessions, as the integrating level reads them:
# the LEF against the final DEF, the timing views in a trial top, and the
# netlist with the SPEF and the resolved constraints. Each is held against the
# block's own timing of the final layout with the flow's constraints, and the
# last also against the sign-off run's report. Damage cases reuse the block's
# sessions of the last full read-back (HANDOFF_BLOCK).
HANDOFF_SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
HANDOFF_READBACK = $(HANDOFF_OUT)/readback
HANDOFF_BLOCK ?= $(HANDOFF_READBACK)
HANDOFF_BLOCK_RUNS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BLOCK)/block_$(mode)_$(corner).tsv))
HANDOFF_VIEW_RUNS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_READBACK)/views_$(mode)_$(corner).tsv)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_READBACK)/top_$(corner).tsv)
HANDOFF_CASES = $(wildcard tests/cases/handoff/*.sed)
HANDOFF_CASES_DIR = $(abspath $(HANDOFF_DIR))_cases

handoff-check:
	@test -f $(HANDOFF_OUT)/$(DESIGN).lef
	@test -f $(HANDOFF_SIGNOFF_REPORT) || { echo "handoff check: FAIL no sign-off report $(HANDOFF_SIGNOFF_REPORT)"; exit 1; }
	@mkdir -p $(HANDOFF_READBACK) $(HANDOFF_BLOCK)
	$(if $(filter $(HANDOFF_READBACK),$(HANDOFF_BLOCK)),rm -f $(HANDOFF_BLOCK_RUNS))
	@$(MAKE) --no-print-directory -j$(HANDOFF_THREADS) $(HANDOFF_BLOCK_RUNS) $(HANDOFF_VIEW_RUNS)
	python3 scripts/handoff_check.py --design $(DESIGN) --views $(HANDOFF_OUT) --def $(HANDOFF_DEF) \
	  --block $(HANDOFF_BLOCK) --readback $(HANDOFF_READBACK) --signoff $(HANDOFF_SIGNOFF_REPORT) \
	  --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)" --out $(HANDOFF_OUT)/readback.rst

$(HANDOFF_BLOCK)/block_%.tsv:
	$(HANDOFF_RUN) OPENROAD_EXE=$(HANDOFF_OPENROAD) LOG_DIR=$(@D) RUN_SCRIPT=$(abspath scripts/handoff_timing.tcl) \
	  RUN_LOG_NAME_STEM=block_$* HANDOFF_SESSION=block HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SPEF=$(HANDOFF_OUT)/$(DESIGN)_$(call handoff_corner,$*).spef \
	  HANDOFF_SDC=$(call handoff_mode_sdc,$*) HANDOFF_OUT=$@ \
	  HANDOFF_TOP_SDC=$(if $(filter func,$(call handoff_mode,$*)),$(@D)/top_$(call handoff_corner,$*).sdc) > /dev/null

$(HANDOFF_READBACK)/views_%.tsv: FORCE
	@rm -f $@
	$(HANDOFF_RUN) OPENROAD_EXE=$(HANDOFF_STA) LOG_DIR=$(@D) RUN_SCRIPT=$(abspath scripts/handoff_timing.tcl) \
	  RUN_LOG_NAME_STEM=views_$* HANDOFF_SESSION=views HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_NETLIST=$(HANDOFF_OUT)/$(DESIGN).v HANDOFF_SPEF=$(HANDOFF_OUT)/$(DESIGN)_$(call handoff_corner,$*).spef \
	  HANDOFF_SDC=$(HANDOFF_OUT)/$(DESIGN)_$*.sdc HANDOFF_OUT=$@ > /dev/null

# The trial top takes the block's budgets from the block's session of the
# same corner, so it waits for that session.
$(HANDOFF_READBACK)/top_%.tsv: $(HANDOFF_BLOCK)/block_func_%.tsv FORCE
	@rm -f $@
	python3 scripts/handoff_top.py $(HANDOFF_OUT)/$(DESIGN)_$*.lib $(DESIGN) $(@D)/top_$*.v
	$(HANDOFF_RUN) OPENROAD_EXE=$(HANDOFF_STA) LOG_DIR=$(@D) RUN_SCRIPT=$(abspath scripts/handoff_timing.tcl) \
	  RUN_LOG_NAME_STEM=top_$* HANDOFF_SESSION=top HANDOFF_CORNER=$* \
	  HANDOFF_LIBERTY=$(HANDOFF_OUT)/$(DESIGN)_$*.lib HANDOFF_TOP_NETLIST=$(@D)/top_$*.v \
	  HANDOFF_SDC=$(HANDOFF_BLOCK)/top_$*.sdc HANDOFF_OUT=$@ > /dev/null

# Each case damages one view in a copy of the hand-off folder (its
# 'Damages:' line names the file) and must make the read-back fail with
# every 'Expected:' line that it gives.
test-handoff-check:
	@test -n "$(HANDOFF_CASES)"
	@test -f $(word 1,$(HANDOFF_BLOCK_RUNS)) || { echo "test-handoff-check: run make handoff-check first"; exit 1; }
	@for case in $(HANDOFF_CASES); do \
	  name=$$(basename $$case .sed); dir=$(HANDOFF_CASES_DIR)/$$name; \
	  damaged=$$(sed -n 's/^# Damages: //p' $$case); \
	  test -n "$$damaged" && test -f $(HANDOFF_OUT)/$$damaged || { echo "NO DAMAGE: $$case"; exit 1; }; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  for file in $(HANDOFF_OUT)/*; do test -f $$file && ln -s $$file $$dir/; done; \
	  rm -f $$dir/readback.rst $$dir/$$damaged; sed -f $$case $(HANDOFF_OUT)/$$damaged > $$dir/$$damaged; \
	  if cmp -s $$dir/$$damaged $(HANDOFF_OUT)/$$damaged; then echo "NO DAMAGE: $$case left $$damaged as it was"; exit 1; fi; \
	  if $(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$$dir HANDOFF_BLOCK=$(HANDOFF_READBACK) \
	      > $$dir/run.log 2>&1; then \
	    echo "NOT CAUGHT: $$case passed"; exit 1; \
	  fi; \
	  sed -n 's/^# Expected: //p' $$case | while read -r expected; do \
	    grep -qF -- "$$expected" $$dir/run.log || { echo "NOT CAUGHT: $$case ($$expected)"; exit 1; }; \
	  done || exit 1; \
	  echo "caught $$case: $$(grep -m1 -F 'handoff check: FAIL' $$dir/run.log)"; \
	done

FORCE:

# CONTINUOUS INTEGRATION
# Through global and detailed placement, then the gate on constraints,
# macros and supplies, which also writes the placed DEF for the early
# sign-off and the floorplan check.
ci-flow: $(RESULTS)/1_2_yosys.v
	$(FLOW) place
	$(MAKE) --no-print-directory flow-gate

flow-gate: $(SHIFT_SDC)
	$(FLOW) run RUN_SCRIPT=$(abspath flow/flow_gate.tcl) RUN_LOG_NAME_STEM=3_3_flow_gate \
	  GATE_SDC=$(abspath $(FLOW_SDC)) GATE_MODE_SDC=$(abspath $(SHIFT_SDC)) \
	  GATE_DEF=$(PLACED_DEF) GATE_NETLIST=$(PLACED_NETLIST) GATE_DAMAGE=$(GATE_DAMAGE)

check-floorplan:
	$(FLOW) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=3_3_check_floorplan \
	  CHECK_DEF=$(PLACED_DEF) CHECK_START=$(REPORTS)/start_utilization.txt \
	  CHECK_CHAINS=$(REPORTS)/scan_chains.txt CHECK_DAMAGE=$(CHECK_DAMAGE)

# REPORTS
# Timing by clock, area and congestion of the placed and of the final layout.
place-report:
	$(FLOW) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=3_6_place_report \
	  REPORT_STAGE=3_place

final-report:
	$(FLOW) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=6_6_final_report \
	  REPORT_STAGE=6_final

eco-report:
	$(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/report_stage.tcl) \
	  RUN_LOG_NAME_STEM=7_2_eco_report REPORT_STAGE=6_final

# Pictures of the placed and of the final layout, drawn by KLayout from the
# DEF and the platform's LEFs.
IMAGE_VIEWER ?= klayout
IMAGE_LEFS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/lef/*.lef)
layout_image = @mkdir -p $(LOGS) $(dir $(2)); \
  QT_QPA_PLATFORM=offscreen $(IMAGE_VIEWER) -zz -rd def_file=$(1) -rd png_file=$(2) -rd title="$(3)" \
    -rd lefs="$(IMAGE_LEFS)" $(if $(5),-rd mark_cells=$(5)) $(if $(6),-rd mark_nets=$(6)) $(if $(7),-rd attribute=$(7)) \
    -r $(abspath flow/layout_image.py) > $(LOGS)/$(4).log 2>&1; \
  status=$$?; cat $(LOGS)/$(4).log; exit $$status

place-image:
	$(call layout_image,$(PLACED_DEF),$(REPORTS)/placed.png,placed layout,3_7_place_image)

# The README's picture of the final layout (doc/layout.png) comes from here.
final-image:
	$(call layout_image,$(ECO_RESULTS)/6_final.def,$(abspath doc/layout.png),final layout,7_2_final_image)

# FAILURE CASES
# Each case damages the placed design and names the faults that it must
# raise ('# Expected:' lines); a target fails if a case passes or raises
# another fault.
GATE_CASES = $(wildcard tests/cases/flow_gate/*.tcl)
CHECK_CASES = $(wildcard tests/cases/check_floorplan/*.tcl)

define expect_faults
	  sed -n 's/^# Expected: //p' $(1) | while read -r expected; do \
	    grep -qF -- "$(2): FAIL" $(3) && grep -F -- "$(2): FAIL" $(3) | grep -qF -- "$$expected" \
	      || { echo "NOT CAUGHT: $(1) ($$expected)"; exit 1; }; \
	  done || exit 1; \
	  echo "caught $(1): $$(grep -m1 -F -- '$(2): FAIL' $(3))"
endef

test-flow-gate:
	@test -n "$(GATE_CASES)"
	@for case in $(GATE_CASES); do \
	  $(MAKE) --no-print-directory flow-gate GATE_DAMAGE=$(abspath $$case) \
	    PLACED_DEF=$(abspath $(FLOW_WORK))/gate_case.def PLACED_NETLIST=$(abspath $(FLOW_WORK))/gate_case.v \
	    > $(LOGS)/gate_case.log 2>&1; \
	  $(call expect_faults,$$case,flow gate,$(LOGS)/gate_case.log); \
	done

test-check-floorplan:
	@test -n "$(CHECK_CASES)"
	@for case in $(CHECK_CASES); do \
	  $(MAKE) --no-print-directory check-floorplan CHECK_DAMAGE=$(abspath $$case) \
	    > $(LOGS)/check_case.log 2>&1; \
	  $(call expect_faults,$$case,check floorplan,$(LOGS)/check_case.log); \
	done

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/reports $(FLOW_WORK)/logs $(FLOW_WORK)/objects

# TEST COMMAND
# The function checks of the sign-off command for release 1.0 and for the
# release 1.1 ECO, the flow through placement and
# its gate, the early sign-off of the placed design, equivalence of the
# placed netlist with the RTL, the floorplan check and the unit tests.
CI_OUT = build/signoff_ci
.PHONY: ci ci-unit ci-function ci-early ci-equivalence

ci: ci-unit ci-function eco1-function spare-function eco2-function grade-function lowpower-function area-function eco3-function \
  eco4-function eco5-function eco6-function eco7-function test-ready-bound test-ready-bound-lowpower test-lockstep test-lockstep-cases test-lockstep-eco3 \
  test-lockstep-eco3-cases test-panel-clear test-panel-clear-loss test-eco4 test-eco4-loss test-eco5 test-eco5-loss test-eco6 test-eco6-loss \
  test-eco7 test-eco7-loss \
  test-gated-storage test-power-table \
  test-eco-netlist test-spare-check test-spare-check-used test-eco-cones test-eco-cones-clone test-eco-cones-tie test-def-splice \
  test-lef-compare test-lef-order ci-flow ci-early ci-equivalence check-floorplan test-check-floorplan

ci-unit:
	sh tests/unit/run.sh

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci-early:
	test -f $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(CI_OUT)/early

ci-equivalence:
	test -f $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PLACED_NETLIST) EQ_NAME=placed

# SIGN-OFF
# Every result from the RTL: synthesis, the layout to GDS and the last stage,
# then the whole sign-off run, the own checks, the integration tables, the
# hand-off views and their read-back. These parts run whatever the others
# give, so that no failure hides another, and the target fails at the end
# naming each part that failed.
SIGNOFF_PARTS = signoff-check own-checks integration-tables handoff handoff-check
.PHONY: signoff signoff-layout signoff-check
signoff: signoff-layout
	$(call own_run_all,$(SIGNOFF_PARTS),make signoff)

signoff-layout:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory eco

signoff-check:
	signoff run signoff/$(DESIGN).toml -v

# RELEASE 1.1 ECO
# The patches in eco/ are applied to a copy of the locked RTL, testbench and
# model, with a design description that points into the copy. The patched RTL
# is synthesized by the release 1.0 rule, and the ECO stage (flow/eco1.mk)
# edits the release 1.0 database with that netlist as the variant eco1.
ECO1_DIR      = build/eco1
ECO1_SRC      = $(ECO1_DIR)/src
ECO1_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO1_DESIGN   = $(ECO1_DIR)/design.json
ECO1_NETLIST ?= $(ECO1_DIR)/synth/$(DESIGN).v
ECO1_LOCKED   = design.json $(wildcard rtl/*.sv tb/* model/* models/*)
ECO1_FILES    = python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))'
ECO1_VARIANT  = eco1
ECO1_RESULTS  = $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(ECO1_VARIANT)
ECO1_REPORTS  = $(abspath $(FLOW_WORK))/reports/asap7/$(DESIGN)/$(ECO1_VARIANT)
ECO1_HANDOFF  = build/handoff_eco1

-include flow/eco1.mk

# Release 1.2 layout: the release 1.1 netlist laid out anew with spare cells.
-include flow/spare.mk

# Release 1.3 layout: the spare map routed on the release 1.2 database.
-include flow/eco2.mk

# Spare-cell check of the release 1.2 layout.
-include scripts/spare_check.mk

# Next-state cones of the release 1.3 spare map.
-include scripts/eco_cones.mk

.PHONY: eco1 eco1-sources eco1-synth eco1-signoff-check eco1-own-checks eco1-integration-tables eco1-handoff \
        eco1-handoff-check eco1-lef-check eco1-function eco1-image

eco1-sources: $(ECO1_DESIGN)

# The copy is patched aside and then synchronized by content, so that a file
# whose text has not changed keeps its date and starts no new synthesis.
$(ECO1_DESIGN): $(ECO1_PATCHES) $(ECO1_LOCKED) scripts/eco_design.py
	rm -rf $(ECO1_SRC).new
	mkdir -p $(ECO1_SRC).new $(ECO1_SRC)
	cp -r rtl tb model models design.json $(ECO1_SRC).new/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC).new < $$patch || exit 1; \
	done
	rsync -rc --delete $(ECO1_SRC).new/ $(ECO1_SRC)/
	rm -rf $(ECO1_SRC).new
	python3 scripts/eco_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $@.partial
	mv $@.partial $@

eco1-synth: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_DIR)/synth SYNTH_FILES="$$($(ECO1_FILES))"

# The function checks of the ECO's configuration, which CI runs beside the
# block's.
eco1-function: $(ECO1_DESIGN)
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/eco1_function

eco1-signoff-check:
	signoff run signoff/$(DESIGN)_eco1.toml -v

# The own checks on the ECO's layout, with the patched RTL for the power-up
# run and the ECO's scan chain record.
# The hold buffers are counted against the repair logs of all three stages.
ECO1_LOGS_ALL = $(foreach variant,base eco $(ECO1_VARIANT),$(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/$(variant))
ECO1_OWN_ARGS = OWN_VARIANT=$(ECO1_VARIANT) OWN_DIR=build/own_eco1 OWN_LOGS="$(ECO1_LOGS_ALL)" \
  SCAN_SHIFT_CHAINS=$(ECO1_REPORTS)/scan_chains.txt CLOCK_PLAN_TABLE=doc/clock_plan_table_eco1.rst

eco1-own-checks: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory own-checks $(ECO1_OWN_ARGS) OWN_RTL="$$($(ECO1_FILES))"

# The integration notes' tables of the ECO layout, which release 1.1 hands
# over.
eco1-integration-tables:
	$(MAKE) --no-print-directory integration-tables $(ECO1_OWN_ARGS) INTEGRATION_REPORTS=$(ECO1_REPORTS) \
	  INTEGRATION_TABLES=doc/integration_tables_eco1.rst

eco1-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_VARIANT=$(ECO1_VARIANT) HANDOFF_DIR=$(ECO1_HANDOFF)

eco1-handoff-check:
	$(MAKE) --no-print-directory handoff-check HANDOFF_VARIANT=$(ECO1_VARIANT) HANDOFF_DIR=$(ECO1_HANDOFF) \
	  HANDOFF_SIGNOFF_REPORT=build/signoff/$(DESIGN)_eco1/report.json
	$(MAKE) --no-print-directory eco1-lef-check

# The README's picture of release 1.1 (doc/layout_eco1.png).
eco1-image:
	$(call layout_image,$(ECO1_RESULTS)/6_final.def,$(abspath doc/layout_eco1.png),release 1.1 layout,7_3_eco1_image)

# The ECO keeps the block's abstract: its LEF must equal release 1.0's.
eco1-lef-check:
	@test -f $(HANDOFF_DIR)/$(DESIGN).lef || { echo "eco1 lef check: FAIL no release 1.0 LEF in $(HANDOFF_DIR)"; exit 1; }
	@test -f $(ECO1_HANDOFF)/$(DESIGN).lef || { echo "eco1 lef check: FAIL no ECO LEF in $(ECO1_HANDOFF)"; exit 1; }
	@if cmp -s $(HANDOFF_DIR)/$(DESIGN).lef $(ECO1_HANDOFF)/$(DESIGN).lef; then \
	  echo "eco1 lef check: PASS $(ECO1_HANDOFF)/$(DESIGN).lef equals release 1.0's"; \
	else \
	  diff $(HANDOFF_DIR)/$(DESIGN).lef $(ECO1_HANDOFF)/$(DESIGN).lef | head -20; \
	  echo "eco1 lef check: FAIL the ECO's LEF differs from release 1.0's"; exit 1; \
	fi

# The ECO from a clean checkout: the release 1.0 database and views, the
# patched sources and their synthesis, the ECO stage, then sign-off, the own
# checks, the ECO's hand-off views and their read-back, each whatever the
# others give.
ECO1_PARTS = eco1-signoff-check eco1-own-checks eco1-integration-tables eco1-handoff eco1-handoff-check
eco1:
	$(MAKE) --no-print-directory signoff-layout
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory eco1-synth
	$(MAKE) --no-print-directory eco1-layout
	$(call own_run_all,$(ECO1_PARTS),make eco1)

# RELEASE 1.2 REVISION
# The release 1.1 sources laid out anew with spare cells (flow/spare.mk),
# judged by their own sign-off configuration and the own checks of the
# block, the spare check among them. The frozen table and the LEF check
# compare the revision's abstract with release 1.0's, so its layout and
# views are built first.
SPARE_HANDOFF  = build/handoff_spare
SPARE_OWN_DIR  = build/own_spare
SPARE_OWN_ARGS = OWN_VARIANT=$(SPARE_ECO_VARIANT) OWN_DIR=$(SPARE_OWN_DIR) OWN_REPORTS=$(SPARE_REPORTS) \
  OWN_LOGS="$(SPARE_LOGS) $(SPARE_ECO_LOGS)" SCAN_SHIFT_CHAINS=$(SPARE_REPORTS)/scan_chains.txt \
  CLOCK_PLAN_TABLE=doc/clock_plan_table_spare.rst
LEF_CASE_DIR   = tests/cases/lef_compare
LEF_CASES      = $(wildcard $(LEF_CASE_DIR)/*.sed)
LEF_CASES_OUT  = build/lef_compare_cases

.PHONY: spare spare-function spare-signoff-check spare-own-checks spare-integration-tables spare-handoff \
        spare-handoff-check spare-lef-check spare-image test-lef-compare

# The lock and design checks of the revision's configuration, which CI runs.
# Its bench, coverage and mutants are those of release 1.1, whose sources it
# shares.
spare-function: $(ECO1_DESIGN)
	signoff run signoff/$(DESIGN)_spare.toml --only lock,design --out $(CI_OUT)/spare_function

spare-signoff-check:
	signoff run signoff/$(DESIGN)_spare.toml -v

spare-own-checks: $(ECO1_DESIGN)
	$(call own_run_all,spare-own-block spare-check,spare own checks)

.PHONY: spare-own-block
spare-own-block:
	$(MAKE) --no-print-directory own-checks $(SPARE_OWN_ARGS) OWN_RTL="$$($(ECO1_FILES))"

spare-integration-tables:
	$(MAKE) --no-print-directory integration-tables $(SPARE_OWN_ARGS) INTEGRATION_REPORTS=$(SPARE_REPORTS) \
	  INTEGRATION_TABLES=doc/integration_tables_spare.rst

spare-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_VARIANT=$(SPARE_ECO_VARIANT) HANDOFF_DIR=$(SPARE_HANDOFF)

spare-handoff-check:
	$(MAKE) --no-print-directory handoff-check HANDOFF_VARIANT=$(SPARE_ECO_VARIANT) HANDOFF_DIR=$(SPARE_HANDOFF) \
	  HANDOFF_SIGNOFF_REPORT=build/signoff/$(DESIGN)_spare/report.json

# The revision keeps release 1.0's pins, and its LEF must show them unchanged.
spare-lef-check:
	python3 scripts/lef_compare.py --reference $(HANDOFF_DIR)/$(DESIGN).lef --revision $(SPARE_HANDOFF)/$(DESIGN).lef

# The README's picture of release 1.2 (doc/layout_spare.png).
spare-image:
	$(call layout_image,$(SPARE_ECO_RESULTS)/6_final.def,$(abspath doc/layout_spare.png),release 1.2 layout,7_4_spare_image)

# Each case damages the revision LEF of the pair in tests/cases/lef_compare,
# which must pass first.
test-lef-compare:
	@test -n "$(LEF_CASES)"
	@mkdir -p $(LEF_CASES_OUT)
	@python3 scripts/lef_compare.py --reference $(LEF_CASE_DIR)/reference.lef --revision $(LEF_CASE_DIR)/revision.lef \
	  > $(LEF_CASES_OUT)/pair.log 2>&1 || { cat $(LEF_CASES_OUT)/pair.log; echo "NOT PASSED: the undamaged pair"; exit 1; }
	@for case in $(LEF_CASES); do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(LEF_CASE_DIR)/revision.lef > $(LEF_CASES_OUT)/$$name.lef; \
	  if cmp -s $(LEF_CASES_OUT)/$$name.lef $(LEF_CASE_DIR)/revision.lef; then echo "NO DAMAGE: $$case"; exit 1; fi; \
	  if python3 scripts/lef_compare.py --reference $(LEF_CASE_DIR)/reference.lef --revision $(LEF_CASES_OUT)/$$name.lef \
	      > $(LEF_CASES_OUT)/$$name.log 2>&1; then \
	    echo "NOT CAUGHT: $$case passed"; exit 1; \
	  fi; \
	  sed -n 's/^# Expected: //p' $$case | while read -r expected; do \
	    grep -qF -- "$$expected" $(LEF_CASES_OUT)/$$name.log || { echo "NOT CAUGHT: $$case ($$expected)"; exit 1; }; \
	  done || exit 1; \
	  echo "caught $$case: $$(grep -m1 -F 'lef compare: FAIL' $(LEF_CASES_OUT)/$$name.log)"; \
	done

# The revision from a clean checkout: the release 1.0 database and views,
# the release 1.1 sources and their synthesis, the revision's layout, then
# sign-off, the own checks, the tables, the views and their read-back, each
# whatever the others give.
SPARE_PARTS = spare-signoff-check spare-own-checks spare-integration-tables spare-handoff spare-handoff-check \
  spare-lef-check spare-image
spare:
	$(MAKE) --no-print-directory signoff-layout
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory eco1-synth
	$(MAKE) --no-print-directory spare-layout
	$(call own_run_all,$(SPARE_PARTS),make spare)

# RELEASE 1.3 METAL-ONLY REVISION
# The second set of patches (eco/eco2/) goes on after release 1.1's, to a
# copy of the locked sources. Its synthesis is the netlist that sign-off's
# equivalence proves the spare-mapped layout against (flow/eco2.mk).
ECO2_DIR      = build/eco2
ECO2_SRC      = $(ECO2_DIR)/src
ECO2_PATCHES  = $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO2_DESIGN   = $(ECO2_DIR)/design.json
ECO2_NETLIST ?= $(ECO2_DIR)/synth/$(DESIGN).v
ECO2_FILES    = python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))'

.PHONY: eco2-sources eco2-synth eco2-function

eco2-sources: $(ECO2_DESIGN)

$(ECO2_DESIGN): $(ECO2_PATCHES) $(ECO1_LOCKED) scripts/eco_design.py
	rm -rf $(ECO2_SRC).new
	mkdir -p $(ECO2_SRC).new $(ECO2_SRC)
	cp -r rtl tb model models design.json $(ECO2_SRC).new/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC).new < $$patch || exit 1; \
	done
	rsync -rc --delete $(ECO2_SRC).new/ $(ECO2_SRC)/
	rm -rf $(ECO2_SRC).new
	python3 scripts/eco_design.py $(ECO2_SRC)/design.json $(ECO2_SRC) > $@.partial
	mv $@.partial $@

eco2-synth: $(ECO2_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_DIR)/synth SYNTH_FILES="$$($(ECO2_FILES))"

# The function checks of the revision's configuration, which CI runs.
eco2-function: $(ECO2_DESIGN)
	signoff run signoff/$(DESIGN)_eco2.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/eco2_function

# Release 1.3 parts: the revision's sign-off configuration, the own checks of
# release 1.2 on the revision's layout with the spare check holding the used
# spares, the cone comparison of the spare map, the tables, the hand-off
# views and their read-back, the LEF comparison and the picture.
ECO2_HANDOFF  = build/handoff_eco2
ECO2_OWN_DIR  = build/own_eco2
ECO2_OWN_ARGS = OWN_VARIANT=$(ECO2_VARIANT) OWN_DIR=$(ECO2_OWN_DIR) OWN_REPORTS=$(SPARE_REPORTS) \
  OWN_LOGS="$(SPARE_LOGS) $(SPARE_ECO_LOGS) $(ECO2_LOGS)" SCAN_SHIFT_CHAINS=$(SPARE_REPORTS)/scan_chains.txt \
  CLOCK_PLAN_TABLE=doc/clock_plan_table_eco2.rst

.PHONY: eco2 eco2-signoff-check eco2-own-checks eco2-own-block eco2-spare-check eco2-integration-tables \
        eco2-handoff eco2-handoff-check eco2-lef-check eco2-image

eco2-signoff-check:
	signoff run signoff/$(DESIGN)_eco2.toml -v

eco2-own-checks: $(ECO2_DESIGN)
	$(call own_run_all,eco2-own-block eco2-spare-check eco2-cones,eco2 own checks)

eco2-own-block:
	$(MAKE) --no-print-directory own-checks $(ECO2_OWN_ARGS) OWN_RTL="$$($(ECO2_FILES))"

eco2-spare-check:
	$(MAKE) --no-print-directory spare-check SPARE_CHECK_DEF=$(ECO2_RESULTS)/6_final.def \
	  SPARE_CHECK_USED=eco/eco2/spare_used.txt SPARE_CHECK_OUT=$(ECO2_OWN_DIR)/spare_check.txt

eco2-integration-tables:
	$(MAKE) --no-print-directory integration-tables $(ECO2_OWN_ARGS) INTEGRATION_REPORTS=$(SPARE_REPORTS) \
	  INTEGRATION_TABLES=doc/integration_tables_eco2.rst

eco2-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_VARIANT=$(ECO2_VARIANT) HANDOFF_DIR=$(ECO2_HANDOFF)

eco2-handoff-check:
	$(MAKE) --no-print-directory handoff-check HANDOFF_VARIANT=$(ECO2_VARIANT) HANDOFF_DIR=$(ECO2_HANDOFF) \
	  HANDOFF_SIGNOFF_REPORT=build/signoff/$(DESIGN)_eco2/report.json

eco2-lef-check:
	python3 scripts/lef_compare.py --reference $(HANDOFF_DIR)/$(DESIGN).lef --revision $(ECO2_HANDOFF)/$(DESIGN).lef

# The README's picture of release 1.3 (doc/layout_eco2.png), with the used
# spares and the rerouted nets drawn over the floorplan.
eco2-image:
	$(call layout_image,$(ECO2_RESULTS)/6_final.def,$(abspath doc/layout_eco2.png),release 1.3 layout,7_5_eco2_image,$(abspath eco/eco2/spare_used.txt),$(ECO2_NETS))

# The revision from a clean checkout: the release 1.0 database and views,
# the release 1.1 sources and the release 1.2 layout, the release 1.3 sources,
# their synthesis and the metal-only stage, then every part whatever the
# others give.
ECO2_PARTS = eco2-signoff-check eco2-own-checks eco2-integration-tables eco2-handoff eco2-handoff-check \
  eco2-lef-check eco2-image
eco2:
	$(MAKE) --no-print-directory signoff-layout
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory eco1-synth
	$(MAKE) --no-print-directory spare-layout
	$(MAKE) --no-print-directory eco2-synth
	$(MAKE) --no-print-directory eco2-layout
	$(call own_run_all,$(ECO2_PARTS),make eco2)

# RELEASE 2.0 SPEED GRADE
# The 1.2 GHz grade of the release 1.3 function: a third set of patches
# (eco/grade/: ID, clk_core period and the grade's constraints in the design
# description) goes on after release 1.3's, to a copy of the locked sources.
# It is synthesized at 833 ps (constraints/func_1200mhz.sdc) and laid out
# anew at release 1.0's outline and pins (flow/grade.mk).
GRADE_DIR      = build/grade
GRADE_SRC      = $(GRADE_DIR)/src
GRADE_PATCHES  = $(ECO2_PATCHES) $(sort $(wildcard eco/grade/*.patch))
GRADE_DESIGN   = $(GRADE_DIR)/design.json
GRADE_SDC      = constraints/func_1200mhz.sdc
GRADE_NETLIST ?= $(GRADE_DIR)/synth/$(DESIGN).v
GRADE_FILES    = python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))'

.PHONY: grade-sources grade-synth grade-function

grade-sources: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(GRADE_PATCHES) $(ECO1_LOCKED) scripts/eco_design.py
	rm -rf $(GRADE_SRC).new
	mkdir -p $(GRADE_SRC).new $(GRADE_SRC)
	cp -r rtl tb model models design.json $(GRADE_SRC).new/
	for patch in $(GRADE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(GRADE_SRC).new < $$patch || exit 1; \
	done
	rsync -rc --delete $(GRADE_SRC).new/ $(GRADE_SRC)/
	rm -rf $(GRADE_SRC).new
	python3 scripts/eco_design.py $(GRADE_SRC)/design.json $(GRADE_SRC) > $@.partial
	mv $@.partial $@

grade-synth: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(GRADE_DIR)/synth SYNTH_FILES="$$($(GRADE_FILES))" \
	  SYNTH_FUNC_SDC=$(GRADE_SDC) NETLIST=$(GRADE_NETLIST)

# The unit tests include a directed test of the ready bound on the whole
# block from the grade's sources, and its failure cases.
.PHONY: test-ready-bound
ci-unit: $(GRADE_DESIGN)

test-ready-bound: $(GRADE_DESIGN)
	sh tests/unit/ready_bound_cases.sh

# The function checks of the grade's configuration (lock, design, and the
# bench at 833 ps with its coverage and mutants), which CI runs.
grade-function: $(GRADE_DESIGN)
	signoff run signoff/$(DESIGN)_1200mhz.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/grade_function

# Release 2.0 parts: the grade's sign-off configuration, the own checks of
# the block on the grade's layout with its clock plan and constraints, the
# spare check, the tables, the hand-off views at 833 ps and their read-back,
# the LEF comparison with release 1.0 and the picture.
GRADE_HANDOFF  = build/handoff_grade
GRADE_OWN_DIR  = build/own_grade
GRADE_OWN_ARGS = OWN_VARIANT=$(GRADE_ECO_VARIANT) OWN_DIR=$(GRADE_OWN_DIR) OWN_REPORTS=$(GRADE_REPORTS) \
  OWN_LOGS="$(GRADE_LOGS) $(GRADE_ECO_LOGS)" SCAN_SHIFT_CHAINS=$(GRADE_REPORTS)/scan_chains.txt \
  CLOCK_PLAN_TABLE=doc/clock_plan_table_grade.rst CLOCK_PLAN_SCHEDULE=$(GRADE_CLOCK_PLAN) \
  CLOCK_PLAN_FUNC_SDC=$(GRADE_SDC)
GRADE_HANDOFF_ARGS = HANDOFF_VARIANT=$(GRADE_ECO_VARIANT) HANDOFF_DIR=$(GRADE_HANDOFF) \
  FLOW_SDC=$(GRADE_FLOW_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) NETLIST=$(GRADE_NETLIST)

.PHONY: grade grade-signoff-check grade-own-checks grade-own-block grade-spare-check grade-integration-tables \
        grade-handoff grade-handoff-check grade-lef-check grade-image

grade-signoff-check:
	signoff run signoff/$(DESIGN)_1200mhz.toml -v

grade-own-checks: $(GRADE_DESIGN)
	$(call own_run_all,grade-own-block grade-spare-check,grade own checks)

grade-own-block:
	$(MAKE) --no-print-directory own-checks $(GRADE_OWN_ARGS) OWN_RTL="$$($(GRADE_FILES))"

grade-spare-check:
	$(MAKE) --no-print-directory spare-check SPARE_CHECK_DEF=$(GRADE_ECO_RESULTS)/6_final.def \
	  SPARE_CHECK_SITES=$(GRADE_REPORTS)/spare_sites.txt SPARE_CHECK_OUT=$(GRADE_OWN_DIR)/spare_check.txt

grade-integration-tables:
	$(MAKE) --no-print-directory integration-tables $(GRADE_OWN_ARGS) INTEGRATION_REPORTS=$(GRADE_REPORTS) \
	  INTEGRATION_TABLES=doc/integration_tables_grade.rst

grade-handoff:
	$(MAKE) --no-print-directory handoff $(GRADE_HANDOFF_ARGS)

grade-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(GRADE_HANDOFF_ARGS) \
	  HANDOFF_SIGNOFF_REPORT=build/signoff/$(DESIGN)_1200mhz/report.json

grade-lef-check:
	python3 scripts/lef_compare.py --reference $(HANDOFF_DIR)/$(DESIGN).lef --revision $(GRADE_HANDOFF)/$(DESIGN).lef

# The README's picture of release 2.0 (doc/layout_grade.png).
grade-image:
	$(call layout_image,$(GRADE_ECO_RESULTS)/6_final.def,$(abspath doc/layout_grade.png),release 2.0 layout,7_6_grade_image)

# The grade from a clean checkout: the release 1.0 database and views (whose
# final DEF is the frozen start and whose LEF the reference), the three sets
# of patches, the synthesis at 833 ps and the grade's layout, then every part
# whatever the others give.
GRADE_PARTS = grade-signoff-check grade-own-checks grade-integration-tables grade-handoff grade-handoff-check \
  grade-lef-check grade-image
grade:
	$(MAKE) --no-print-directory signoff-layout
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory grade-synth
	$(MAKE) --no-print-directory grade-layout
	$(call own_run_all,$(GRADE_PARTS),make grade)

-include flow/grade.mk

# RELEASE 2.1 POWER RECOVERY
# Release 2.0's function at 833 ps with register clock gating: a fourth set of
# patches (eco/lowpower/: clock gates on the flops that hold most cycles, and
# the ID) goes on after release 2.0's. Synthesis keeps each unit's instance
# path in the cell names, and the layout is new at release 1.0's outline and
# pins (flow/lowpower.mk).
LOWPOWER_DIR      = build/lowpower
LOWPOWER_SRC      = $(LOWPOWER_DIR)/src
LOWPOWER_PATCHES  = $(GRADE_PATCHES) $(sort $(wildcard eco/lowpower/*.patch))
LOWPOWER_DESIGN   = $(LOWPOWER_DIR)/design.json
LOWPOWER_NETLIST ?= $(LOWPOWER_DIR)/synth/$(DESIGN).v
LOWPOWER_FILES    = python3 -c 'import json; print(" ".join(json.load(open("$(LOWPOWER_DESIGN)"))["files"]))'

.PHONY: lowpower-sources lowpower-synth lowpower-function

lowpower-sources: $(LOWPOWER_DESIGN)

$(LOWPOWER_DESIGN): $(LOWPOWER_PATCHES) $(ECO1_LOCKED) scripts/eco_design.py
	rm -rf $(LOWPOWER_SRC).new
	mkdir -p $(LOWPOWER_SRC).new $(LOWPOWER_SRC)
	cp -r rtl tb model models design.json $(LOWPOWER_SRC).new/
	for patch in $(LOWPOWER_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(LOWPOWER_SRC).new < $$patch || exit 1; \
	done
	rsync -rc --delete $(LOWPOWER_SRC).new/ $(LOWPOWER_SRC)/
	rm -rf $(LOWPOWER_SRC).new
	python3 scripts/eco_design.py $(LOWPOWER_SRC)/design.json $(LOWPOWER_SRC) > $@.partial
	mv $@.partial $@

lowpower-synth: $(LOWPOWER_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(LOWPOWER_DIR)/synth SYNTH_FILES="$$($(LOWPOWER_FILES))" \
	  SYNTH_FUNC_SDC=$(GRADE_SDC) SYNTH_UNIT_NAMES=1 NETLIST=$(LOWPOWER_NETLIST)

# Every bit of every gated entry of the descriptor FIFO and of a queue holds
# both values through its gate, with failure cases, which CI runs.
.PHONY: test-gated-storage
test-gated-storage: $(LOWPOWER_DESIGN)
	sh tests/unit/gated_storage.sh

# The function checks of release 2.1's configuration, which CI runs.
lowpower-function: $(LOWPOWER_DESIGN)
	signoff run signoff/$(DESIGN)_lowpower.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/lowpower_function

-include flow/lowpower.mk

# Release 2.1 parts: the sign-off configuration, the own checks of the block
# on release 2.1's layout with its clock plan and constraints, the spare
# check, the tables (clock plan, integration, power with clock gating), the
# hand-off views at 833 ps and their read-back, the LEF comparison with
# release 1.0 and the picture with its cells attributed to their units.
LOWPOWER_HANDOFF  = build/handoff_lowpower
LOWPOWER_OWN_DIR  = build/own_lowpower
LOWPOWER_OWN_ARGS = OWN_VARIANT=$(LOWPOWER_ECO_VARIANT) OWN_DIR=$(LOWPOWER_OWN_DIR) OWN_REPORTS=$(LOWPOWER_REPORTS) \
  OWN_LOGS="$(LOWPOWER_LOGS) $(LOWPOWER_ECO_LOGS)" SCAN_SHIFT_CHAINS=$(LOWPOWER_REPORTS)/scan_chains.txt \
  CLOCK_PLAN_TABLE=doc/clock_plan_table_lowpower.rst CLOCK_PLAN_SCHEDULE=$(LOWPOWER_CLOCK_PLAN) \
  CLOCK_PLAN_FUNC_SDC=$(GRADE_SDC)
LOWPOWER_HANDOFF_ARGS = HANDOFF_VARIANT=$(LOWPOWER_ECO_VARIANT) HANDOFF_DIR=$(LOWPOWER_HANDOFF) \
  FLOW_SDC=$(LOWPOWER_FLOW_SDC) SHIFT_SDC=$(LOWPOWER_SHIFT_SDC) NETLIST=$(LOWPOWER_NETLIST)

.PHONY: lowpower lowpower-signoff-check lowpower-own-checks lowpower-own-block lowpower-spare-check \
        lowpower-integration-tables lowpower-handoff lowpower-handoff-check lowpower-lef-check lowpower-image \
        lowpower-power-tables

lowpower-signoff-check:
	signoff run signoff/$(DESIGN)_lowpower.toml -v

lowpower-own-checks: $(LOWPOWER_DESIGN)
	$(call own_run_all,lowpower-own-block lowpower-spare-check,lowpower own checks)

lowpower-own-block:
	$(MAKE) --no-print-directory own-checks $(LOWPOWER_OWN_ARGS) OWN_RTL="$$($(LOWPOWER_FILES))"

lowpower-spare-check:
	$(MAKE) --no-print-directory spare-check SPARE_CHECK_DEF=$(LOWPOWER_ECO_RESULTS)/6_final.def \
	  SPARE_CHECK_SITES=$(LOWPOWER_REPORTS)/spare_sites.txt SPARE_CHECK_OUT=$(LOWPOWER_OWN_DIR)/spare_check.txt

lowpower-integration-tables:
	$(MAKE) --no-print-directory integration-tables $(LOWPOWER_OWN_ARGS) INTEGRATION_REPORTS=$(LOWPOWER_REPORTS) \
	  INTEGRATION_TABLES=doc/integration_tables_lowpower.rst

lowpower-handoff:
	$(MAKE) --no-print-directory handoff $(LOWPOWER_HANDOFF_ARGS)

lowpower-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(LOWPOWER_HANDOFF_ARGS) \
	  HANDOFF_SIGNOFF_REPORT=build/signoff/$(DESIGN)_lowpower/report.json

lowpower-lef-check:
	python3 scripts/lef_compare.py --reference $(HANDOFF_DIR)/$(DESIGN).lef --revision $(LOWPOWER_HANDOFF)/$(DESIGN).lef

# Release 2.0's power tables come from its sign-off run, and release 2.1's
# from its own, with the clock gating table.
lowpower-power-tables:
	$(MAKE) --no-print-directory power-table-grade
	$(MAKE) --no-print-directory power-table-lowpower

# The README's picture of release 2.1 (doc/layout_lowpower.png), with the
# layout's buffers and unnamed cells drawn in their units.
lowpower-image:
	$(call layout_image,$(LOWPOWER_ECO_RESULTS)/6_final.def,$(abspath doc/layout_lowpower.png),release 2.1 layout,7_7_lowpower_image,,,connectivity)

# Release 2.1 from a clean checkout: the release 1.0 database and views
# (whose final DEF is the frozen start and whose LEF the reference), the four
# sets of patches, the synthesis with unit names and release 2.1's layout,
# then every part whatever the others give.
LOWPOWER_PARTS = lowpower-signoff-check lowpower-own-checks lowpower-integration-tables lowpower-handoff \
  lowpower-handoff-check lowpower-lef-check lowpower-image
lowpower:
	$(MAKE) --no-print-directory signoff-layout
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory lowpower-synth
	$(MAKE) --no-print-directory lowpower-layout
	$(call own_run_all,$(LOWPOWER_PARTS),make lowpower)

# RELEASE 2.2 AREA RECOVERY
# Release 2.1's RTL and synthesis laid out anew at an outline of its own,
# which the netlist fills to 54% at the start (flow/area.mk). The parts are
# release 2.1's, with the LEF held to release 1.0's pins by edge and order,
# since their positions are new, and the ready-bound test on the final
# netlist.
-include flow/area.mk

AREA_HANDOFF  = build/handoff_area
AREA_OWN_DIR  = build/own_area
AREA_OWN_ARGS = OWN_VARIANT=$(AREA_ECO_VARIANT) OWN_DIR=$(AREA_OWN_DIR) OWN_REPORTS=$(AREA_REPORTS) \
  OWN_LOGS="$(AREA_LOGS) $(AREA_ECO_LOGS)" SCAN_SHIFT_CHAINS=$(AREA_REPORTS)/scan_chains.txt \
  CLOCK_PLAN_TABLE=doc/clock_plan_table_area.rst CLOCK_PLAN_SCHEDULE=$(AREA_CLOCK_PLAN) \
  CLOCK_PLAN_FUNC_SDC=$(GRADE_SDC)
AREA_HANDOFF_ARGS = HANDOFF_VARIANT=$(AREA_ECO_VARIANT) HANDOFF_DIR=$(AREA_HANDOFF) \
  FLOW_SDC=$(AREA_FLOW_SDC) SHIFT_SDC=$(AREA_SHIFT_SDC) NETLIST=$(LOWPOWER_NETLIST)

.PHONY: area area-function area-signoff-check area-own-checks area-own-block area-spare-check \
        area-integration-tables area-handoff area-handoff-check area-lef-check area-ready-bound-netlist \
        area-image

# The lock and design checks of release 2.2's configuration, which CI runs.
# Its bench, coverage and mutants are release 2.1's, whose sources it shares.
area-function: $(LOWPOWER_DESIGN)
	signoff run signoff/$(DESIGN)_area.toml --only lock,design --out $(CI_OUT)/area_function

area-signoff-check:
	signoff run signoff/$(DESIGN)_area.toml -v

area-own-checks: $(LOWPOWER_DESIGN)
	$(call own_run_all,area-own-block area-spare-check area-check-floorplan,area own checks)

# The placed layout against the floorplan rules (3:2, 53% to 55% at the
# start, macro rows and channels, keep-outs, pins), after the flow gate on
# constraints, macros and supplies, which writes the placed DEF.
AREA_PLACED_DEF     = $(abspath $(FLOW_WORK))/$(DESIGN).area_placed.def
AREA_PLACED_NETLIST = $(abspath $(FLOW_WORK))/$(DESIGN).area_placed.v
.PHONY: area-check-floorplan
area-check-floorplan:
	$(AREA_FLOW) run RUN_SCRIPT=$(abspath flow/flow_gate.tcl) RUN_LOG_NAME_STEM=3_3_flow_gate \
	  GATE_SDC=$(abspath $(AREA_FLOW_SDC)) GATE_MODE_SDC=$(abspath $(AREA_SHIFT_SDC)) \
	  GATE_DEF=$(AREA_PLACED_DEF) GATE_NETLIST=$(AREA_PLACED_NETLIST)
	$(AREA_FLOW) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=3_3_check_floorplan \
	  CHECK_DEF=$(AREA_PLACED_DEF) CHECK_START=$(AREA_REPORTS)/start_utilization.txt \
	  CHECK_CHAINS=$(AREA_REPORTS)/scan_chains.txt

area-own-block:
	$(MAKE) --no-print-directory own-checks $(AREA_OWN_ARGS) OWN_RTL="$$($(LOWPOWER_FILES))"

area-spare-check:
	$(MAKE) --no-print-directory spare-check SPARE_CHECK_DEF=$(AREA_ECO_RESULTS)/6_final.def \
	  SPARE_CHECK_SITES=$(AREA_REPORTS)/spare_sites.txt SPARE_CHECK_OUT=$(AREA_OWN_DIR)/spare_check.txt

area-integration-tables:
	$(MAKE) --no-print-directory integration-tables $(AREA_OWN_ARGS) INTEGRATION_REPORTS=$(AREA_REPORTS) \
	  INTEGRATION_TABLES=doc/integration_tables_area.rst

area-handoff:
	$(MAKE) --no-print-directory handoff $(AREA_HANDOFF_ARGS)

area-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(AREA_HANDOFF_ARGS) \
	  HANDOFF_SIGNOFF_REPORT=build/signoff/$(DESIGN)_area/report.json

# The pins keep release 1.0's names, directions, layers, edges and order
# along each edge, at new positions.
area-lef-check:
	python3 scripts/lef_compare.py --pins-by-edge --reference $(HANDOFF_DIR)/$(DESIGN).lef \
	  --revision $(AREA_HANDOFF)/$(DESIGN).lef

area-ready-bound-netlist:
	$(MAKE) --no-print-directory test-ready-bound-netlist READY_BOUND_NETLIST=$(AREA_ECO_RESULTS)/6_final.v

# The README's picture of release 2.2 (doc/layout_area.png), with the
# layout's buffers and unnamed cells drawn in their units.
area-image:
	$(call layout_image,$(AREA_ECO_RESULTS)/6_final.def,$(abspath doc/layout_area.png),release 2.2 layout,7_8_area_image,,,connectivity)

# Release 2.2 from a clean checkout: the release 1.0 database and views
# (whose final DEF is the frozen start and whose LEF the reference), release
# 2.1's sources and synthesis and release 2.2's layout, then every part
# whatever the others give.
AREA_PARTS = area-signoff-check area-own-checks area-integration-tables area-handoff area-handoff-check \
  area-lef-check area-ready-bound-netlist area-image
area:
	$(MAKE) --no-print-directory signoff-layout
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory lowpower-synth
	$(MAKE) --no-print-directory area-layout
	$(call own_run_all,$(AREA_PARTS),make area)

-include scripts/lef_order.mk

# RELEASE 2.3 METAL-ONLY REVISION
# The panel clear hold made from release 2.2's spare cells (flow/eco3.mk).
-include flow/eco3.mk
-include tests/lockstep/lockstep_eco3.mk

# RELEASE 2.4 METAL-ONLY REVISION
# The frame queue and settings status repairs made from release 2.3's spare
# cells (flow/eco4.mk).
-include flow/eco4.mk

# RELEASE 2.5
# The repair of frame starts with the panel off before bl_ready follows the
# write buffer, laid out anew with release 2.2's recipe (flow/eco5.mk).
-include flow/eco5.mk

# RELEASE 2.6
# The repair of a live frame start behind a layout restart that waits for the
# buffer to drain, laid out anew with release 2.2's recipe (flow/eco6.mk).
-include flow/eco6.mk

# RELEASE 2.7
# The repair of a live frame start refused just after a layout restart on an
# empty buffer, laid out anew with release 2.2's recipe (flow/eco7.mk).
-include flow/eco7.mk

-include scripts/power_table.mk
-include tests/lockstep/lockstep.mk
