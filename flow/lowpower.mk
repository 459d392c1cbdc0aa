# RELEASE 2.0 LAYOUT
# The 1.2 GHz speed grade: the release 2.0 netlist, synthesized at 833 ps,
# laid out anew by the release 1.2 stages (spare groups after global
# placement) as the flow variant grade, with the grade's clock plan. The last
# stage runs on it as the variant grade_eco, which is final.
LOWPOWER_FLOW_SDC    ?= $(LOWPOWER_DIR)/synth/$(DESIGN).sdc
LOWPOWER_SHIFT_SDC   ?= $(LOWPOWER_DIR)/synth/$(DESIGN)_shift.sdc
LOWPOWER_CLOCK_PLAN   = flow/clock_plan_lowpower.tcl
# The last stage repairs hold to 12 ps, as in release 1.2. On the grade's
# first layout, 15 ps took 2,241 more hold buffers and 20 ps 5,093 more, and
# 15 ps moved the worst hold at FF in scan shift at sign-off only from +2.9
# to +3.7 ps, since that path reads 8 ps better in the flow's session.
LOWPOWER_HOLD_MARGIN ?= 12
LOWPOWER_VARIANT      = lowpower
LOWPOWER_ECO_VARIANT  = lowpower_eco
LOWPOWER_RESULTS      = $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(LOWPOWER_VARIANT)
LOWPOWER_REPORTS      = $(abspath $(FLOW_WORK))/reports/asap7/$(DESIGN)/$(LOWPOWER_VARIANT)
LOWPOWER_LOGS         = $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/$(LOWPOWER_VARIANT)
LOWPOWER_ECO_RESULTS  = $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(LOWPOWER_ECO_VARIANT)
LOWPOWER_ECO_REPORTS  = $(abspath $(FLOW_WORK))/reports/asap7/$(DESIGN)/$(LOWPOWER_ECO_VARIANT)
LOWPOWER_ECO_LOGS     = $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/$(LOWPOWER_ECO_VARIANT)
LOWPOWER_FLOW = $(FLOW) FLOW_VARIANT=$(LOWPOWER_VARIANT) NETLIST=$(abspath $(LOWPOWER_NETLIST)) FLOW_SDC=$(abspath $(LOWPOWER_FLOW_SDC)) \
  POST_GLOBAL_PLACE_TCL=$(abspath flow/spare_global_place.tcl) CLOCK_PLAN_TCL=$(abspath $(LOWPOWER_CLOCK_PLAN)) \
  $(LOWPOWER_FLOW_ARGS) -o $(LOWPOWER_RESULTS)/1_2_yosys.v -o $(LOWPOWER_RESULTS)/1_2_yosys.sdc

.PHONY: lowpower-layout lowpower-place lowpower-cts lowpower-route lowpower-gds lowpower-last-stage

# A netlist or SDC of new content starts the grade's layout over, and one
# that was only written again keeps it.
$(LOWPOWER_RESULTS)/1_2_yosys.v: $(LOWPOWER_NETLIST) $(LOWPOWER_FLOW_SDC)
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set (tools/tools.mk)"; exit 1; }
	@if cmp -s $(LOWPOWER_NETLIST) $@ && cmp -s $(LOWPOWER_FLOW_SDC) $(LOWPOWER_RESULTS)/1_2_yosys.sdc; then \
	  echo "grade layout: netlist and constraints unchanged, stages kept"; touch $@; exit 0; fi; \
	rm -rf $(LOWPOWER_RESULTS) $(LOWPOWER_REPORTS) $(LOWPOWER_LOGS) && \
	mkdir -p $(LOWPOWER_RESULTS) && \
	cp $(LOWPOWER_FLOW_SDC) $(LOWPOWER_RESULTS)/1_2_yosys.sdc && \
	cp $(LOWPOWER_NETLIST) $@

lowpower-place: $(LOWPOWER_RESULTS)/1_2_yosys.v
	$(LOWPOWER_FLOW) place

lowpower-cts: $(LOWPOWER_RESULTS)/1_2_yosys.v
	$(LOWPOWER_FLOW) cts

lowpower-route: $(LOWPOWER_RESULTS)/1_2_yosys.v
	$(LOWPOWER_FLOW) route

lowpower-gds: $(LOWPOWER_RESULTS)/1_2_yosys.v
	$(LOWPOWER_FLOW) finish

lowpower-last-stage: $(LOWPOWER_SHIFT_SDC)
	test -f $(LOWPOWER_RESULTS)/6_final.odb
	$(LOWPOWER_FLOW) FLOW_VARIANT=$(LOWPOWER_ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_1_eco \
	  ECO_START=$(LOWPOWER_RESULTS)/6_final.odb ECO_START_SDC=$(LOWPOWER_RESULTS)/6_final.sdc \
	  ECO_SDC=$(abspath $(LOWPOWER_FLOW_SDC)) ECO_SHIFT_SDC=$(abspath $(LOWPOWER_SHIFT_SDC)) SCAN_RECORD_DIR=$(LOWPOWER_REPORTS) \
	  ECO_HOLD_MARGIN=$(LOWPOWER_HOLD_MARGIN) ECO_PRE_REPAIR_TCL=$(abspath flow/shift_crossing_hold.tcl)
	$(LOWPOWER_FLOW) FLOW_VARIANT=$(LOWPOWER_ECO_VARIANT) do-6_report do-gds
	cp $(LOWPOWER_ECO_RESULTS)/6_1_fill.sdc $(LOWPOWER_ECO_RESULTS)/6_final.sdc

lowpower-layout:
	$(MAKE) --no-print-directory lowpower-gds
	$(MAKE) --no-print-directory lowpower-last-stage

# Timing by clock, area and congestion of the grade's placed and final layout.
.PHONY: lowpower-place-report lowpower-final-report
lowpower-place-report:
	$(LOWPOWER_FLOW) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=3_6_place_report REPORT_STAGE=3_place

lowpower-final-report:
	$(LOWPOWER_FLOW) FLOW_VARIANT=$(LOWPOWER_ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) \
	  RUN_LOG_NAME_STEM=7_2_eco_report REPORT_STAGE=6_final
