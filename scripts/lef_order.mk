# LEF PINS BY EDGE
LEF_ORDER_DIR      = tests/cases/lef_order
LEF_ORDER_CASES    = $(wildcard $(LEF_ORDER_DIR)/*.sed)
LEF_ORDER_OUT      = build/lef_order_cases
LEF_ORDER_SIZE     = --width 19.98 --height 12.42
LEF_ORDER_RUN      = python3 scripts/lef_compare.py --pins-by-edge --reference $(LEF_ORDER_DIR)/reference.lef

.PHONY: test-lef-order

# The revision is made again from the reference and must equal the committed
# copy, to avoid running the cases on a stale file. The plain comparison must
# fail on the undamaged pair because its pins have moved.
test-lef-order:
	@test -n "$(LEF_ORDER_CASES)"
	@rm -rf $(LEF_ORDER_OUT)
	@mkdir -p $(LEF_ORDER_OUT)
	@python3 $(LEF_ORDER_DIR)/make_revision.py --reference $(LEF_ORDER_DIR)/reference.lef $(LEF_ORDER_SIZE) \
	  --out $(LEF_ORDER_OUT)/revision.lef || { echo "NOT PASSED: make_revision.py"; exit 1; }
	@cmp -s $(LEF_ORDER_OUT)/revision.lef $(LEF_ORDER_DIR)/revision.lef \
	  || { echo "NOT PASSED: $(LEF_ORDER_DIR)/revision.lef is not what make_revision.py makes"; exit 1; }
	@$(LEF_ORDER_RUN) --revision $(LEF_ORDER_DIR)/revision.lef > $(LEF_ORDER_OUT)/pair.log 2>&1 \
	  || { cat $(LEF_ORDER_OUT)/pair.log; echo "NOT PASSED: the undamaged pair"; exit 1; }
	@echo "passed the pair: $$(grep -m1 -F 'lef compare: PASS' $(LEF_ORDER_OUT)/pair.log)"
	@if python3 scripts/lef_compare.py --reference $(LEF_ORDER_DIR)/reference.lef --revision $(LEF_ORDER_DIR)/revision.lef \
	    > $(LEF_ORDER_OUT)/plain.log 2>&1; then \
	  echo "NOT CAUGHT: the plain comparison passed the moved pins"; exit 1; \
	fi; \
	grep -qF -- "lef compare: FAIL pin clk differs" $(LEF_ORDER_OUT)/plain.log \
	  || { cat $(LEF_ORDER_OUT)/plain.log; echo "NOT CAUGHT: the plain comparison failed for another reason"; exit 1; }; \
	echo "caught the pair in the plain comparison: $$(grep -m1 -F 'lef compare: FAIL' $(LEF_ORDER_OUT)/plain.log)"
	@for case in $(LEF_ORDER_CASES); do \
	  name=$$(basename $$case .sed); \
	  test "$$(sed -n 's/^# Damages: //p' $$case)" = revision.lef || { echo "NO DAMAGE: $$case names no revision.lef"; exit 1; }; \
	  test -n "$$(sed -n 's/^# Expected: //p' $$case)" || { echo "NOT CAUGHT: $$case expects nothing"; exit 1; }; \
	  sed -f $$case $(LEF_ORDER_DIR)/revision.lef > $(LEF_ORDER_OUT)/$$name.lef; \
	  if cmp -s $(LEF_ORDER_OUT)/$$name.lef $(LEF_ORDER_DIR)/revision.lef; then echo "NO DAMAGE: $$case"; exit 1; fi; \
	  if $(LEF_ORDER_RUN) --revision $(LEF_ORDER_OUT)/$$name.lef > $(LEF_ORDER_OUT)/$$name.log 2>&1; then \
	    echo "NOT CAUGHT: $$case passed"; exit 1; \
	  fi; \
	  sed -n 's/^# Expected: //p' $$case | while read -r expected; do \
	    grep -qF -- "$$expected" $(LEF_ORDER_OUT)/$$name.log || { echo "NOT CAUGHT: $$case ($$expected)"; exit 1; }; \
	  done || exit 1; \
	  echo "caught $$case: $$(grep -m1 -F 'lef compare: FAIL' $(LEF_ORDER_OUT)/$$name.log)"; \
	done
