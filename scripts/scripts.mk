# OWN CHECKS
# The checks that sign-off does not make, on the flow's final layout unless
# OWN_RESULTS, OWN_REPORTS and OWN_LOGS name another build. The ECO variant
# is the final layout once it exists. The chain, group and floorplan records
# come from the stages of the base variant in either case.
OWN_DIR      ?= build/own
OWN_THREADS  ?= 4
OWN_FLOW     = $(abspath $(FLOW_WORK))
OWN_VARIANT  ?= $(if $(wildcard $(OWN_FLOW)/results/asap7/$(DESIGN)/eco/6_final.def),eco,base)
OWN_RESULTS  ?= $(OWN_FLOW)/results/asap7/$(DESIGN)/$(OWN_VARIANT)
OWN_REPORTS  ?= $(OWN_FLOW)/reports/asap7/$(DESIGN)/base
OWN_LOGS     ?= $(sort $(OWN_FLOW)/logs/asap7/$(DESIGN)/base $(OWN_FLOW)/logs/asap7/$(DESIGN)/$(OWN_VARIANT))
OWN_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
OWN_OPENROAD ?= openroad
OWN_DEF       = $(abspath $(OWN_RESULTS))/6_final.def
OWN_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
OWN_MACRO_MODELS = $(wildcard models/*.v)

# The simulator's recipes: own-scan-shift and own-xprop.
-include tools/own_checks.mk

.PHONY: own-checks own-cell-mix own-clock-plan own-scan-shift own-xprop FORCE \
        test-own-checks test-own-cell-mix test-own-clock-plan test-own-scan-shift test-own-xprop

# Every check runs, and the target fails after them if one did.
define own_run_all
	@failed=""; \
	for check in $(1); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(2): FAIL$$failed"; exit 1; fi; \
	echo "$(2): PASS"
endef

own-checks:
	$(call own_run_all,own-cell-mix own-clock-plan own-scan-shift own-xprop,own checks)

# CELL MIX
# Threshold voltages, hold buffers and utilization of the final layout.
CELL_MIX_ARGS = $(addprefix --lef ,$(wildcard $(OWN_PLATFORM)/lef/*.lef)) $(addprefix --logs ,$(OWN_LOGS))
CELL_MIX_START = $(OWN_REPORTS)/start_utilization.txt

own-cell-mix:
	python3 scripts/cell_mix.py --def $(OWN_DEF) --start $(CELL_MIX_START) $(CELL_MIX_ARGS) \
	  --out $(OWN_DIR)/cell_mix.txt

# CLOCK PLAN
# One timer session for each mode and corner, as sign-off times them. A
# session that finds a miss still writes its result, and the table step
# fails on it. A run in a folder of the case's name takes that case's damage.
CLOCK_PLAN_RUNS     = func_slow func_fast shift_slow shift_fast
CLOCK_PLAN_DIR      = $(OWN_DIR)/clock_plan
CLOCK_PLAN_SCHEDULE ?= flow/clock_plan.tcl
CLOCK_PLAN_FUNC_SDC ?= constraints/func.sdc
CLOCK_PLAN_TABLE    ?= doc/clock_plan_table.rst
CLOCK_PLAN_RESULTS  = $(foreach run,$(CLOCK_PLAN_RUNS),$(CLOCK_PLAN_DIR)/$(run).txt)
CLOCK_PLAN_CASES    = $(wildcard tests/cases/clock_plan/*.tcl)
CLOCK_PLAN_SLEW_PS ?= 60

clock_plan_mode = $(word 1,$(subst _, ,$(notdir $(1))))
clock_plan_corner = $(word 2,$(subst _, ,$(notdir $(1))))

$(CLOCK_PLAN_DIR)/%.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	-@$(MAKE) $(FLOW_ARGS) OPENROAD_EXE=$(OWN_OPENROAD) NUM_CORES=1 LOG_DIR=$(abspath $(@D)) run \
	  RUN_SCRIPT=$(abspath scripts/clock_plan.tcl) RUN_LOG_NAME_STEM=$(notdir $*) \
	  CLOCK_PLAN_MODE=$(call clock_plan_mode,$*) CLOCK_PLAN_CORNER=$(call clock_plan_corner,$*) \
	  CLOCK_PLAN_SDC=$(abspath $(if $(filter func,$(call clock_plan_mode,$*)),$(CLOCK_PLAN_FUNC_SDC),constraints/$(call clock_plan_mode,$*).sdc)) \
	  CLOCK_PLAN_DEF=$(OWN_DEF) \
	  CLOCK_PLAN_SPEF=$(abspath $(OWN_RESULTS))/6_final.spef \
	  CLOCK_PLAN_GROUPS=$(abspath $(OWN_REPORTS))/clock_groups.txt \
	  CLOCK_PLAN_SCHEDULE=$(abspath $(CLOCK_PLAN_SCHEDULE)) CLOCK_PLAN_SLEW_PS=$(CLOCK_PLAN_SLEW_PS) \
	  CLOCK_PLAN_DAMAGE=$(if $(filter cases/%,$*),$(abspath tests/cases/clock_plan/$(notdir $(@D)).tcl)) \
	  CLOCK_PLAN_OUT=$(abspath $@) > /dev/null

# The table shows the hold-buffer area from the cell mix, whose verdict
# belongs to its own target, and the runs' hold buffers by cause must add up
# to its count and area.
$(OWN_DIR)/cell_mix.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	-@python3 scripts/cell_mix.py --def $(OWN_DEF) --start $(CELL_MIX_START) $(CELL_MIX_ARGS) --out $@ > /dev/null

own-clock-plan:
	@$(MAKE) --no-print-directory -j$(OWN_THREADS) $(CLOCK_PLAN_RESULTS) $(OWN_DIR)/cell_mix.txt
	@for run in $(CLOCK_PLAN_RUNS); do grep -h '^clock plan: ' $(CLOCK_PLAN_DIR)/$$run.log || true; done
	tclsh scripts/clock_plan_table.tcl $(CLOCK_PLAN_TABLE) $(OWN_DIR)/cell_mix.txt $(OWN_DEF) $(CLOCK_PLAN_RESULTS)

FORCE:

# FAILURE CASES
# Each case must make its check fail and print every 'Expected:' line that
# it gives.
OWN_CASES_DIR = $(OWN_DIR)/cases

define own_expect
	  grep -qE '^(#|//) Expected: ' $(1) || { echo "NO EXPECTATION: $(1)"; exit 1; }; \
	  grep -E '^(#|//) Expected: ' $(1) | sed -E 's@^(#|//) Expected: @@' | while read -r expected; do \
	    grep -qF -- "$$expected" $(2) || { echo "NOT CAUGHT: $(1) ($$expected)"; exit 1; }; \
	  done || exit 1; \
	  first=$$(sed -nE 's@^(#|//) Expected: @@p' $(1) | head -1); \
	  echo "caught $(1): $$(grep -m1 -F -- "$$first" $(2))"
endef

test-own-checks:
	$(call own_run_all,test-own-cell-mix test-own-clock-plan test-own-scan-shift test-own-xprop,own check cases)

test-own-cell-mix:
	@test -n "$(wildcard tests/cases/cell_mix/*)"
	@mkdir -p $(OWN_CASES_DIR)/cell_mix
	@for file in $(wildcard tests/cases/cell_mix/*); do \
	  log=$(OWN_CASES_DIR)/cell_mix/$$(basename $$file).log; \
	  case $$file in \
	    *.def) inputs="--def $$file --start $(CELL_MIX_START)";; \
	    *.txt) inputs="--def $(OWN_DEF) --start $$file";; \
	    *) echo "unknown case $$file"; exit 1;; \
	  esac; \
	  if python3 scripts/cell_mix.py $$inputs $(CELL_MIX_ARGS) --out $$log.txt > $$log 2>&1; then \
	    echo "NOT CAUGHT: $$file passed"; exit 1; \
	  fi; \
	  $(call own_expect,$$file,$$log); \
	done

# A case whose name begins with fast_ runs at the fast corner.
clock_plan_case_run = $(CLOCK_PLAN_DIR)/cases/$(1)/func_$(if $(filter fast_%,$(1)),fast,slow)

test-own-clock-plan:
	@test -n "$(CLOCK_PLAN_CASES)"
	@$(MAKE) --no-print-directory -j$(OWN_THREADS) $(OWN_DIR)/cell_mix.txt \
	  $(foreach case,$(CLOCK_PLAN_CASES),$(call clock_plan_case_run,$(basename $(notdir $(case)))).txt)
	@for case in $(CLOCK_PLAN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  run=$(CLOCK_PLAN_DIR)/cases/$$name/func_$$(case $$name in fast_*) echo fast;; *) echo slow;; esac); \
	  if tclsh scripts/clock_plan_table.tcl $$run.rst $(OWN_DIR)/cell_mix.txt $(OWN_DEF) $$run.txt >> $$run.log 2>&1; then \
	    echo "NOT CAUGHT: $$case passed"; exit 1; \
	  fi; \
	  $(call own_expect,$$case,$$run.log); \
	done

test-own-scan-shift:
	@test -n "$(wildcard tests/cases/scan_shift/*.awk)"
	@for case in $(wildcard tests/cases/scan_shift/*.awk); do \
	  dir=$(OWN_CASES_DIR)/scan_shift/$$(basename $$case .awk); mkdir -p $$dir; \
	  awk -f $$case $(OWN_REPORTS)/scan_chains.txt > $$dir/scan_chains.txt || exit 1; \
	  if $(MAKE) --no-print-directory own-scan-shift SCAN_SHIFT_CHAINS=$$dir/scan_chains.txt \
	      SCAN_SHIFT_DIR=$$dir > $$dir/run.log 2>&1; then \
	    echo "NOT CAUGHT: $$case passed"; exit 1; \
	  fi; \
	  $(call own_expect,$$case,$$dir/run.log); \
	done

test-own-xprop:
	@test -n "$(wildcard tests/cases/xprop/*.sv)"
	@for case in $(wildcard tests/cases/xprop/*.sv); do \
	  dir=$(OWN_CASES_DIR)/xprop/$$(basename $$case .sv); mkdir -p $$dir; \
	  if $(MAKE) --no-print-directory own-xprop XPROP_CASE=$$case XPROP_DIR=$$dir XPROP_SEEDS=1 \
	      > $$dir/run.log 2>&1; then \
	    echo "NOT CAUGHT: $$case passed"; exit 1; \
	  fi; \
	  $(call own_expect,$$case,$$dir/run.log); \
	done
