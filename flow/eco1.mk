# RELEASE 1.1 LAYOUT
# The release 1.0 database is edited with the patched netlist as the flow
# variant eco1, whose final report and GDS come from the flow's own steps.
ECO1_NETLIST     ?= build/eco1/synth/$(DESIGN).v
ECO1_START       ?= $(ECO_RESULTS)/6_final.odb
ECO1_START_SDC   ?= $(ECO1_START:.odb=.sdc)
ECO1_START_V     ?= $(ECO1_START:.odb=.v)
ECO1_SCAN_RECORD ?= $(REPORTS)
ECO1_VARIANT     ?= eco1
ECO1_RESULTS     ?= $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(ECO1_VARIANT)
ECO1_REPORTS     ?= $(abspath $(FLOW_WORK))/reports/asap7/$(DESIGN)/$(ECO1_VARIANT)
ECO1_LOGS        ?= $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/$(ECO1_VARIANT)
ECO1_EDITS        = $(ECO1_RESULTS)/7_eco1_edits.tcl
ECO1_CELLS        = $(ECO1_REPORTS)/eco1_cells.txt
ECO1_LEF_DIR      = $(FLOW_HOME)/platforms/asap7/lef
ECO1_LEFS         = $(ECO1_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(ECO1_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64,$(ECO1_LEF_DIR)/$(macro).lef)
ECO1_REMOVED_FLOP = u_axi_write_master.frame_open_q

.PHONY: eco1-layout eco1-edits eco1-scan-record test-eco-netlist

eco1-layout: $(SHIFT_SDC)
	test -f $(ECO1_START)
	test -f $(ECO1_START_SDC)
	rm -rf $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	$(MAKE) --no-print-directory eco1-edits
	$(FLOW) FLOW_VARIANT=$(ECO1_VARIANT) run RUN_SCRIPT=$(abspath flow/eco1.tcl) RUN_LOG_NAME_STEM=7_1_eco1 \
	  ECO1_START=$(abspath $(ECO1_START)) ECO1_START_SDC=$(abspath $(ECO1_START_SDC)) ECO1_EDITS=$(ECO1_EDITS) \
	  ECO1_SDC=$(abspath $(FLOW_SDC)) ECO1_SHIFT_SDC=$(abspath $(SHIFT_SDC))
	$(FLOW) FLOW_VARIANT=$(ECO1_VARIANT) do-6_report do-gds
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory eco1-scan-record

eco1-edits:
	test -f $(ECO1_NETLIST)
	test -f $(ECO1_START_V)
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	python3 scripts/eco_netlist.py --netlist $(ECO1_NETLIST) --start $(ECO1_START_V) $(addprefix --lef ,$(ECO1_LEFS)) \
	  --tcl $(ECO1_EDITS) --list $(ECO1_CELLS)

# SCAN CHAIN RECORD
# Release 1.0's record less the removed flop. Its chain is one flop shorter,
# and keeps its parity because an inverter takes the flop's place. The flop
# that follows it in the record must be the one that the inverter drives.
ECO1_FLOPS_IN = $(ECO1_SCAN_RECORD)/scan_chain_flops.txt

eco1-scan-record:
	@mkdir -p $(ECO1_REPORTS)
	@chain=$$(awk -v flop='$(ECO1_REMOVED_FLOP)' 'index($$3, flop "$$_") == 1 {print $$1}' $(ECO1_FLOPS_IN)); \
	test "$$(echo $$chain | wc -w)" = 1 || { echo "eco1 scan record: FAIL $(ECO1_REMOVED_FLOP) is on '$$chain' chains of $(ECO1_FLOPS_IN)"; exit 1; }; \
	next=$$(awk -v flop='$(ECO1_REMOVED_FLOP)' 'found {print $$3; exit} index($$3, flop "$$_") == 1 {found = 1}' $(ECO1_FLOPS_IN)); \
	grep -F eco1_scan_inverter $(ECO1_CELLS) | grep -qF -- " on to $$next," \
	  || { echo "eco1 scan record: FAIL the record puts $$next after $(ECO1_REMOVED_FLOP), $(ECO1_CELLS) does not"; exit 1; }; \
	awk -v flop='$(ECO1_REMOVED_FLOP)' -v chain=$$chain ' \
	  /^#/ {print; next} \
	  index($$3, flop "$$_") == 1 {found = 1; next} \
	  {if ($$1 == chain && found) $$2 -= 1; print}' $(ECO1_FLOPS_IN) > $(ECO1_REPORTS)/scan_chain_flops.txt && \
	awk -v chain=$$chain '/^#/ {print; next} {if ($$1 == chain) $$5 -= 1; print}' \
	  $(ECO1_SCAN_RECORD)/scan_chains.txt > $(ECO1_REPORTS)/scan_chains.txt && \
	echo "eco1 scan record: chain $$chain without $(ECO1_REMOVED_FLOP), $$next follows its scan input"

# FAILURE CASES
# Each case damages the netlist pair in tests/cases/eco_netlist ('# Damages:'
# names the file) and must make the generator fail with every 'Expected:'
# line that it gives. The pair itself must pass first.
ECO1_CASE_DIR   = tests/cases/eco_netlist
ECO1_CASES      = $(wildcard $(ECO1_CASE_DIR)/*.sed)
ECO1_CASES_OUT  = $(ECO1_DIR)/cases

test-eco-netlist:
	@test -n "$(ECO1_CASES)"
	@mkdir -p $(ECO1_CASES_OUT)
	@python3 scripts/eco_netlist.py --netlist $(ECO1_CASE_DIR)/new.v --start $(ECO1_CASE_DIR)/start.v \
	  $(addprefix --lef ,$(ECO1_LEFS)) --tcl $(ECO1_CASES_OUT)/pair.tcl --list $(ECO1_CASES_OUT)/pair.txt \
	  > $(ECO1_CASES_OUT)/pair.log 2>&1 || { cat $(ECO1_CASES_OUT)/pair.log; echo "NOT PASSED: the undamaged pair"; exit 1; }
	@for case in $(ECO1_CASES); do \
	  name=$$(basename $$case .sed); dir=$(ECO1_CASES_OUT)/$$name; \
	  damaged=$$(sed -n 's/^# Damages: //p' $$case); \
	  test -f $(ECO1_CASE_DIR)/$$damaged || { echo "NO DAMAGE: $$case"; exit 1; }; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  cp $(ECO1_CASE_DIR)/new.v $(ECO1_CASE_DIR)/start.v $$dir/; \
	  sed -f $$case $(ECO1_CASE_DIR)/$$damaged > $$dir/$$damaged; \
	  if cmp -s $$dir/$$damaged $(ECO1_CASE_DIR)/$$damaged; then echo "NO DAMAGE: $$case left $$damaged as it was"; exit 1; fi; \
	  if python3 scripts/eco_netlist.py --netlist $$dir/new.v --start $$dir/start.v $(addprefix --lef ,$(ECO1_LEFS)) \
	      --tcl $$dir/edits.tcl --list $$dir/cells.txt > $$dir/run.log 2>&1; then \
	    echo "NOT CAUGHT: $$case passed"; exit 1; \
	  fi; \
	  sed -n 's/^# Expected: //p' $$case | while read -r expected; do \
	    grep -qF -- "$$expected" $$dir/run.log || { echo "NOT CAUGHT: $$case ($$expected)"; exit 1; }; \
	  done || exit 1; \
	  echo "caught $$case: $$(grep -m1 -F 'eco netlist: FAIL' $$dir/run.log)"; \
	done
