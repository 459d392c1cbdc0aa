# RELEASE 1.2 LAYOUT
# The release 1.1 netlist laid out anew by the release 1.0 stages, as the
# flow variant spare, with the spare groups placed after global placement.
# The last stage runs on it as the variant spare_eco, which is final.
SPARE_NETLIST     ?= $(ECO1_DIR)/synth/$(DESIGN).v
SPARE_SDC         ?= $(ECO1_DIR)/synth/$(DESIGN).sdc
SPARE_SHIFT_SDC   ?= $(ECO1_DIR)/synth/$(DESIGN)_shift.sdc
SPARE_VARIANT      = spare
SPARE_ECO_VARIANT  = spare_eco
SPARE_RESULTS      = $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(SPARE_VARIANT)
SPARE_REPORTS      = $(abspath $(FLOW_WORK))/reports/asap7/$(DESIGN)/$(SPARE_VARIANT)
SPARE_LOGS         = $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/$(SPARE_VARIANT)
SPARE_ECO_RESULTS  = $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(SPARE_ECO_VARIANT)
SPARE_ECO_REPORTS  = $(abspath $(FLOW_WORK))/reports/asap7/$(DESIGN)/$(SPARE_ECO_VARIANT)
SPARE_ECO_LOGS     = $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/$(SPARE_ECO_VARIANT)
SPARE_FLOW = $(FLOW) FLOW_VARIANT=$(SPARE_VARIANT) NETLIST=$(abspath $(SPARE_NETLIST)) FLOW_SDC=$(abspath $(SPARE_SDC)) \
  POST_GLOBAL_PLACE_TCL=$(abspath flow/spare_global_place.tcl) \
  -o $(SPARE_RESULTS)/1_2_yosys.v -o $(SPARE_RESULTS)/1_2_yosys.sdc

.PHONY: spare-layout spare-place spare-gds spare-last-stage

# A new netlist or SDC starts the revision's layout over.
$(SPARE_RESULTS)/1_2_yosys.v: $(SPARE_NETLIST) $(SPARE_SDC)
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set (tools/tools.mk)"; exit 1; }
	rm -rf $(SPARE_RESULTS) $(SPARE_REPORTS) $(SPARE_LOGS)
	mkdir -p $(SPARE_RESULTS)
	cp $(SPARE_SDC) $(SPARE_RESULTS)/1_2_yosys.sdc
	cp $(SPARE_NETLIST) $@

spare-place: $(SPARE_RESULTS)/1_2_yosys.v
	$(SPARE_FLOW) place

spare-gds: $(SPARE_RESULTS)/1_2_yosys.v
	$(SPARE_FLOW) finish

spare-last-stage: $(SPARE_SHIFT_SDC)
	test -f $(SPARE_RESULTS)/6_final.odb
	$(SPARE_FLOW) FLOW_VARIANT=$(SPARE_ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_1_eco \
	  ECO_START=$(SPARE_RESULTS)/6_final.odb ECO_START_SDC=$(SPARE_RESULTS)/6_final.sdc \
	  ECO_SDC=$(abspath $(SPARE_SDC)) ECO_SHIFT_SDC=$(abspath $(SPARE_SHIFT_SDC)) SCAN_RECORD_DIR=$(SPARE_REPORTS)
	$(SPARE_FLOW) FLOW_VARIANT=$(SPARE_ECO_VARIANT) do-6_report do-gds
	cp $(SPARE_ECO_RESULTS)/6_1_fill.sdc $(SPARE_ECO_RESULTS)/6_final.sdc

spare-layout:
	$(MAKE) --no-print-directory spare-gds
	$(MAKE) --no-print-directory spare-last-stage
