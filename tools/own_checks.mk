# OWN SIMULATIONS
# Poppy runs both benches in four states, and exits 1 on $error or $fatal.

# SCAN SHIFT
# The final netlist with the kit's cell models, whose timing checks and
# delays are left out (-nospecify).
SCAN_SHIFT_DIR    ?= $(OWN_DIR)/scan_shift
SCAN_SHIFT_CHAINS ?= $(OWN_REPORTS)/scan_chains.txt
SCAN_SHIFT_SEED   ?= 1

own-scan-shift:
	python3 scripts/scan_shift.py prepare --chains $(SCAN_SHIFT_CHAINS) \
	  --netlist $(OWN_RESULTS)/6_final.v --cell-models $(OWN_PLATFORM)/verilog/stdcell \
	  $(addprefix --macro-model ,$(OWN_MACRO_MODELS)) --bench tests/scan_shift/scan_shift_tb.sv \
	  --out $(SCAN_SHIFT_DIR)
	poppy sim -f $(SCAN_SHIFT_DIR)/scan_shift.f -nospecify --top scan_shift_tb \
	  --seed $(SCAN_SHIFT_SEED) --threads $(OWN_THREADS) > $(SCAN_SHIFT_DIR)/sim.log 2>&1 \
	  || { grep -E 'FAIL|ERROR|Error' $(SCAN_SHIFT_DIR)/sim.log | head -20; exit 1; }
	python3 scripts/scan_shift.py check --chains $(SCAN_SHIFT_CHAINS) --log $(SCAN_SHIFT_DIR)/sim.log

# POWER-UP
# The RTL from power-up, once for each seed, which moves the clock phases.
# A case file adds a second top that damages the design.
XPROP_DIR   ?= $(OWN_DIR)/xprop
XPROP_SEEDS ?= 1 2 3 4
XPROP_CASE  ?=
XPROP_FILES = $(OWN_RTL) tests/unit/kit_cells.sv $(OWN_MACRO_MODELS) tests/xprop/xprop_tb.sv $(XPROP_CASE)

own-xprop:
	@test -n "$(OWN_RTL)" || { echo "xprop: FAIL design.json names no RTL files"; exit 1; }
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(XPROP_FILES) > $(XPROP_DIR)/xprop.f
	@for seed in $(XPROP_SEEDS); do \
	  poppy sim -f $(XPROP_DIR)/xprop.f --top xprop_tb $(if $(XPROP_CASE),--top xprop_case) \
	    --seed $$seed --threads $(OWN_THREADS) > $(XPROP_DIR)/seed_$$seed.log 2>&1; status=$$?; \
	  grep -hE '^xprop: PASS|xprop: FAIL' $(XPROP_DIR)/seed_$$seed.log | sed "s/^/seed $$seed: /" | head -5; \
	  grep -q '^xprop: PASS' $(XPROP_DIR)/seed_$$seed.log && [ $$status -eq 0 ] || exit 1; \
	done
