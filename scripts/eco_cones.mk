# NEXT-STATE CONES
# The spare map of release 1.3 is held against the synthesis of the release
# 1.3 RTL: without the map exactly the registers that the change plan names
# differ from release 1.2's layout, and with it none do.
ECO_CONES_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_CONES_LIBS     = $(foreach vt,LVT SLVT,\
  $(ECO_CONES_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ECO_CONES_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ECO_CONES_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ECO_CONES_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ECO_CONES_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64,$(ECO_CONES_LIB_DIR)/$(macro).lib)
ECO_CONES_START   ?= $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/spare_eco/6_final.v
ECO_CONES_TARGET  ?= $(ECO2_NETLIST)
ECO_CONES_MAP     ?= eco/eco2/spare_map.txt
ECO_CONES_CHANGED ?= eco/eco2/changed_cones.txt
ECO_CONES_OUT     ?= build/eco2/cones.txt
ECO_CONES_VECTORS ?= 16384
ECO_CONES_RUN      = python3 scripts/eco_cones.py $(addprefix --liberty ,$(ECO_CONES_LIBS)) \
  --hold scan_en=0 --hold scan_mode=0

.PHONY: eco2-cones test-eco-cones

eco2-cones:
	@mkdir -p $(dir $(ECO_CONES_OUT))
	$(ECO_CONES_RUN) --start $(ECO_CONES_START) --target $(ECO_CONES_TARGET) --edits $(ECO_CONES_MAP) \
	  --expect-changed $(ECO_CONES_CHANGED) --vectors $(ECO_CONES_VECTORS) > $(ECO_CONES_OUT) 2>&1; \
	  status=$$?; grep -v '^  differs' $(ECO_CONES_OUT); exit $$status

# FAILURE CASES
# Each case damages the map, the list of changed cones or the start netlist of the small pair
# in tests/cases/eco_cones and must make the comparison fail with every
# 'Expected:' line that it gives. The pair itself must pass first.
ECO_CONES_CASE_DIR = tests/cases/eco_cones
ECO_CONES_CASES    = $(wildcard $(ECO_CONES_CASE_DIR)/*.sed)
ECO_CONES_CASE_OUT = build/eco_cones_cases
ECO_CONES_CASE_RUN = $(ECO_CONES_RUN) --min-sinks 1 --vectors 64

test-eco-cones:
	@test -n "$(ECO_CONES_CASES)"
	@mkdir -p $(ECO_CONES_CASE_OUT)
	@$(ECO_CONES_CASE_RUN) --start $(ECO_CONES_CASE_DIR)/start.v --target $(ECO_CONES_CASE_DIR)/target.v \
	  --edits $(ECO_CONES_CASE_DIR)/map.txt --expect-changed $(ECO_CONES_CASE_DIR)/changed.txt \
	  > $(ECO_CONES_CASE_OUT)/pair.log 2>&1 || { cat $(ECO_CONES_CASE_OUT)/pair.log; echo "NOT PASSED: the undamaged pair"; exit 1; }
	@for case in $(ECO_CONES_CASES); do \
	  name=$$(basename $$case .sed); dir=$(ECO_CONES_CASE_OUT)/$$name; \
	  damaged=$$(sed -n 's/^# Damages: //p' $$case); \
	  test "$$damaged" = map.txt -o "$$damaged" = changed.txt -o "$$damaged" = start.v || { echo "NO DAMAGE: $$case"; exit 1; }; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  cp $(ECO_CONES_CASE_DIR)/map.txt $(ECO_CONES_CASE_DIR)/changed.txt $(ECO_CONES_CASE_DIR)/start.v $$dir/; \
	  sed -f $$case $(ECO_CONES_CASE_DIR)/$$damaged > $$dir/$$damaged; \
	  if cmp -s $$dir/$$damaged $(ECO_CONES_CASE_DIR)/$$damaged; then echo "NO DAMAGE: $$case left $$damaged as it was"; exit 1; fi; \
	  if $(ECO_CONES_CASE_RUN) --start $$dir/start.v --target $(ECO_CONES_CASE_DIR)/target.v \
	      --edits $$dir/map.txt --expect-changed $$dir/changed.txt > $$dir/run.log 2>&1; then \
	    echo "NOT CAUGHT: $$case passed"; exit 1; \
	  fi; \
	  sed -n 's/^# Expected: //p' $$case | while read -r expected; do \
	    grep -qF -- "$$expected" $$dir/run.log || { echo "NOT CAUGHT: $$case ($$expected)"; exit 1; }; \
	  done || exit 1; \
	  echo "caught $$case: $$(grep -m1 -F 'eco cones: FAIL' $$dir/run.log)"; \
	done

# PRE-ROUTE TIMING
# Each new path of the spare map at SS and FF in both modes, with wires
# estimated from the placement, beside the path through the cell it replaces
# in release 1.2 under the same estimate (flow/eco2_timing.tcl).
ECO2_PLAN_DIR      = build/eco2/plan_timing
ECO2_PLAN_DEF     ?= $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/spare_eco/6_final.def
ECO2_PLAN_NEW      = spare53_nand2x1_1/A spare53_nand2x1_1/B spare53_nand2x1_2/A spare53_nand2x1_2/B _42505_/A
ECO2_PLAN_OLD      = _42357_/A _42373_/A _42505_/A
ECO2_PLAN_ENDS     = u_register_port.rdata_q?0??_DFFE*/D u_register_port.rdata_q?1??_DFFE*/D \
  u_register_port.rdata_q*/D
ECO2_PLAN_RUNS     = $(foreach side,new old,$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(ECO2_PLAN_DIR)/$(side)_$(mode)_$(corner).tsv)))

.PHONY: eco2-plan-timing
eco2-plan-timing: $(SHIFT_SDC)
	@mkdir -p $(ECO2_PLAN_DIR)
	@$(MAKE) --no-print-directory -j4 $(ECO2_PLAN_RUNS)
	@for run in $(ECO2_PLAN_RUNS); do echo "# $$(basename $$run .tsv)"; cat $$run; done

$(ECO2_PLAN_DIR)/%.tsv: FORCE
	@rm -f $@
	$(MAKE) $(FLOW_ARGS) FLOW_VARIANT=spare_eco NUM_CORES=1 LOG_DIR=$(abspath $(ECO2_PLAN_DIR)) run \
	  OPENROAD_EXE=openroad RUN_SCRIPT=$(abspath flow/eco2_timing.tcl) RUN_LOG_NAME_STEM=$* \
	  ECO2_CORNER=$(word 3,$(subst _, ,$*)) ECO2_DEF=$(ECO2_PLAN_DEF) ECO2_MAP=$(abspath eco/eco2/spare_map.txt) \
	  ECO2_APPLY=$(if $(filter new,$(word 1,$(subst _, ,$*))),1,0) \
	  ECO2_THROUGH="$(if $(filter shift,$(word 2,$(subst _, ,$*))),,$(if $(filter new,$(word 1,$(subst _, ,$*))),$(ECO2_PLAN_NEW),$(ECO2_PLAN_OLD)))" \
	  ECO2_TO='$(ECO2_PLAN_ENDS)' \
	  ECO2_SDC=$(abspath $(if $(filter shift,$(word 2,$(subst _, ,$*))),$(SHIFT_SDC),$(FLOW_SDC))) \
	  ECO2_OUT=$(abspath $@) > /dev/null
