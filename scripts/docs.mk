# INTEGRATION TABLES
# Pins, supply straps, clock insertion and scan chains of the final layout
# for the integration notes. The clock plan results come from own-clock-plan,
# so the tables follow make own-checks.
DOCS_DIR               ?= build/docs
INTEGRATION_DEF        ?= $(OWN_RESULTS)/6_final.def
INTEGRATION_CLOCK_PLAN ?= $(OWN_DIR)/clock_plan
INTEGRATION_REPORTS    ?= $(OWN_REPORTS)
INTEGRATION_TABLES     ?= doc/integration_tables.rst
INTEGRATION_CASES       = $(wildcard tests/cases/integration_tables/*.awk)

.PHONY: integration-tables test-integration-tables

integration-tables:
	python3 scripts/integration_tables.py --def $(INTEGRATION_DEF) --clock-plan $(INTEGRATION_CLOCK_PLAN) \
	  --reports $(INTEGRATION_REPORTS) --out $(INTEGRATION_TABLES)

# FAILURE CASES
# Each case damages one input ('# Input:' names it) in a copy of the inputs,
# and the generator must fail on it with every 'Expected:' line.
test-integration-tables:
	@test -n "$(INTEGRATION_CASES)"
	@for case in $(INTEGRATION_CASES); do \
	  dir=$(DOCS_DIR)/cases/$$(basename $$case .awk); \
	  rm -rf $$dir; mkdir -p $$dir/clock_plan $$dir/reports; \
	  cp $(INTEGRATION_CLOCK_PLAN)/*.txt $$dir/clock_plan/ || exit 1; \
	  cp $(INTEGRATION_REPORTS)/scan_chains.txt $(INTEGRATION_REPORTS)/scan_chain_flops.txt $$dir/reports/ || exit 1; \
	  def=$(INTEGRATION_DEF); \
	  input=$$(sed -n 's/^# Input: //p' $$case); \
	  case "$$input" in \
	    def) def=$$dir/6_final.def; awk -f $$case $(INTEGRATION_DEF) > $$def || exit 1;; \
	    clock_plan/*.txt|reports/*.txt) \
	      awk -f $$case $$dir/$$input > $$dir/damaged.txt && mv $$dir/damaged.txt $$dir/$$input || exit 1;; \
	    *) echo "NO INPUT: $$case"; exit 1;; \
	  esac; \
	  if python3 scripts/integration_tables.py --def $$def --clock-plan $$dir/clock_plan --reports $$dir/reports \
	      --out $$dir/integration_tables.rst > $$dir/run.log 2>&1; then \
	    echo "NOT CAUGHT: $$case passed"; exit 1; \
	  fi; \
	  $(call own_expect,$$case,$$dir/run.log); \
	done
