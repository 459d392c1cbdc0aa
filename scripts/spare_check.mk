# SPARE CELLS
# The final layout of release 1.2 is held to the record of its spare
# placement and to the planned mix of each group.
SPARE_CHECK_LEF_DIR       = $(FLOW_HOME)/platforms/asap7/lef
SPARE_CHECK_DEF          ?= $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/spare_eco/6_final.def
SPARE_CHECK_SITES        ?= $(abspath $(FLOW_WORK))/reports/asap7/$(DESIGN)/spare/spare_sites.txt
SPARE_CHECK_MIX          ?= SDFHx1=2 XOR2x2=1 BUFx8=1 TIELOx1=1 TIEHIx1=1 INVx2=2 NAND2x1=2 NOR2x1=2 AOI21x1=1 OAI21x1=1 AOI22x1=1 OAI22x1=1 BUFx2=2
SPARE_CHECK_MAX_DISTANCE ?= 26
SPARE_CHECK_REGIONS      ?= south=9 west=4 channel0=4 channel1=4 channel2=4 channel3=4 north=33
SPARE_CHECK_LEFS         ?= $(wildcard $(SPARE_CHECK_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64,$(SPARE_CHECK_LEF_DIR)/$(macro).lef)
SPARE_CHECK_OUT          ?= build/own_spare/spare_check.txt
SPARE_CHECK_SCAN         ?= $(dir $(SPARE_CHECK_SITES))
SPARE_CHECK_USED         ?=

.PHONY: spare-check test-spare-check

spare-check:
	python3 scripts/spare_check.py --def $(SPARE_CHECK_DEF) --sites $(SPARE_CHECK_SITES) --mix "$(SPARE_CHECK_MIX)" \
	  $(addprefix --lef ,$(SPARE_CHECK_LEFS)) --max-distance $(SPARE_CHECK_MAX_DISTANCE) --out $(SPARE_CHECK_OUT) \
	  --regions "$(SPARE_CHECK_REGIONS)" --clock-groups $(SPARE_CHECK_SCAN)clock_groups.txt \
	  --chains $(SPARE_CHECK_SCAN)scan_chains.txt --chain-flops $(SPARE_CHECK_SCAN)scan_chain_flops.txt \
	  $(if $(SPARE_CHECK_USED),--used $(SPARE_CHECK_USED))

# FAILURE CASES
# Each case damages the two-group layout in tests/cases/spare_check ('# Damages:'
# names the file) and must make the check fail with every 'Expected:' line
# that it gives. The layout itself must pass first. Its worst distance is
# 15.6 um, so a bound of 20 um leaves room and a cell moved to a far corner
# still breaks it.
SPARE_CASE_DIR          = tests/cases/spare_check
SPARE_CASES             = $(wildcard $(SPARE_CASE_DIR)/*.sed)
SPARE_CASES_OUT         = build/spare_check_cases
SPARE_CASE_MIX          = SDFHx1=2 XOR2x2=1 BUFx8=1 TIELOx1=1 TIEHIx1=1 INVx2=2 NAND2x1=2 NOR2x1=2 AOI21x1=1 OAI21x1=1 AOI22x1=1 OAI22x1=1
SPARE_CASE_MAX_DISTANCE = 20
SPARE_CASE_REGIONS      = south=1 north=1
SPARE_CASE_RUN          = python3 scripts/spare_check.py --mix "$(SPARE_CASE_MIX)" \
  --lef $(SPARE_CHECK_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef --max-distance $(SPARE_CASE_MAX_DISTANCE) \
  --regions "$(SPARE_CASE_REGIONS)"

test-spare-check:
	@test -n "$(SPARE_CASES)"
	@rm -rf $(SPARE_CASES_OUT)/fixture
	@mkdir -p $(SPARE_CASES_OUT)/fixture
	@$(SPARE_CASE_RUN) --def $(SPARE_CASE_DIR)/design.def --sites $(SPARE_CASE_DIR)/sites.txt \
	  --out $(SPARE_CASES_OUT)/fixture/spare_check.txt > $(SPARE_CASES_OUT)/fixture/run.log 2>&1 \
	  || { cat $(SPARE_CASES_OUT)/fixture/run.log; echo "NOT PASSED: the undamaged fixture"; exit 1; }
	@for case in $(SPARE_CASES); do \
	  name=$$(basename $$case .sed); dir=$(SPARE_CASES_OUT)/$$name; \
	  damaged=$$(sed -n 's/^# Damages: //p' $$case); \
	  test "$$damaged" = design.def -o "$$damaged" = sites.txt || { echo "NO DAMAGE: $$case"; exit 1; }; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  cp $(SPARE_CASE_DIR)/design.def $(SPARE_CASE_DIR)/sites.txt $$dir/; \
	  sed -f $$case $(SPARE_CASE_DIR)/$$damaged > $$dir/$$damaged; \
	  if cmp -s $$dir/$$damaged $(SPARE_CASE_DIR)/$$damaged; then echo "NO DAMAGE: $$case left $$damaged as it was"; exit 1; fi; \
	  if $(SPARE_CASE_RUN) --def $$dir/design.def --sites $$dir/sites.txt --out $$dir/spare_check.txt > $$dir/run.log 2>&1; then \
	    echo "NOT CAUGHT: $$case passed"; exit 1; \
	  fi; \
	  sed -n 's/^# Expected: //p' $$case | while read -r expected; do \
	    grep -qF -- "$$expected" $$dir/run.log || { echo "NOT CAUGHT: $$case ($$expected)"; exit 1; }; \
	  done || exit 1; \
	  echo "caught $$case: $$(grep -m1 -F 'spare check: FAIL' $$dir/run.log)"; \
	done

# USED SPARES
# The same check with a list of the spares that a metal-only change connects.
# The fixture connects two spares of the two-group layout, and each case
# damages the layout or the list.
SPARE_USED_DIR       = tests/cases/spare_check_used
SPARE_USED_CASES     = $(wildcard $(SPARE_USED_DIR)/*.sed)
SPARE_USED_OUT       = build/spare_check_used_cases

.PHONY: test-spare-check-used

test-spare-check-used:
	@test -n "$(SPARE_USED_CASES)"
	@rm -rf $(SPARE_USED_OUT)/fixture
	@mkdir -p $(SPARE_USED_OUT)/fixture
	@$(SPARE_CASE_RUN) --def $(SPARE_USED_DIR)/design.def --sites $(SPARE_USED_DIR)/sites.txt --used $(SPARE_USED_DIR)/used.txt \
	  --out $(SPARE_USED_OUT)/fixture/spare_check.txt > $(SPARE_USED_OUT)/fixture/run.log 2>&1 \
	  || { cat $(SPARE_USED_OUT)/fixture/run.log; echo "NOT PASSED: the undamaged fixture"; exit 1; }
	@for case in $(SPARE_USED_CASES); do \
	  name=$$(basename $$case .sed); dir=$(SPARE_USED_OUT)/$$name; \
	  damaged=$$(sed -n 's/^# Damages: //p' $$case); \
	  test "$$damaged" = design.def -o "$$damaged" = used.txt || { echo "NO DAMAGE: $$case"; exit 1; }; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  cp $(SPARE_USED_DIR)/design.def $(SPARE_USED_DIR)/used.txt $$dir/; \
	  sed -f $$case $(SPARE_USED_DIR)/$$damaged > $$dir/$$damaged; \
	  if cmp -s $$dir/$$damaged $(SPARE_USED_DIR)/$$damaged; then echo "NO DAMAGE: $$case left $$damaged as it was"; exit 1; fi; \
	  if $(SPARE_CASE_RUN) --def $$dir/design.def --sites $(SPARE_USED_DIR)/sites.txt --used $$dir/used.txt \
	      --out $$dir/spare_check.txt > $$dir/run.log 2>&1; then \
	    echo "NOT CAUGHT: $$case passed"; exit 1; \
	  fi; \
	  sed -n 's/^# Expected: //p' $$case | while read -r expected; do \
	    grep -qF -- "$$expected" $$dir/run.log || { echo "NOT CAUGHT: $$case ($$expected)"; exit 1; }; \
	  done || exit 1; \
	  echo "caught $$case: $$(grep -m1 -F 'spare check: FAIL' $$dir/run.log)"; \
	done
