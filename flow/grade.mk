# RELEASE 2.0 LAYOUT
# The 1.2 GHz speed grade: the release 2.0 netlist, synthesized at 833 ps,
# laid out anew by the release 1.2 stages (spare groups after global
# placement) as the flow variant grade, with the grade's clock plan. The last
# stage runs on it as the variant grade_eco, which is final.
GRADE_FLOW_SDC    ?= $(GRADE_DIR)/synth/$(DESIGN).sdc
GRADE_SHIFT_SDC   ?= $(GRADE_DIR)/synth/$(DESIGN)_shift.sdc
GRADE_CLOCK_PLAN   = flow/clock_plan_1200mhz.tcl
# The last stage repairs hold to 12 ps, as in release 1.2. On the grade's
# first layout, 15 ps took 2,241 more hold buffers and 20 ps 5,093 more, and
# 15 ps moved the worst hold at FF in scan shift at sign-off only from +2.9
# to +3.7 ps, since that path reads 8 ps better in the flow's session.
GRADE_HOLD_MARGIN ?= 12
GRADE_VARIANT      = grade
GRADE_ECO_VARIANT  = grade_eco
GRADE_RESULTS      = $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(GRADE_VARIANT)
GRADE_REPORTS      = $(abspath $(FLOW_WORK))/reports/asap7/$(DESIGN)/$(GRADE_VARIANT)
GRADE_LOGS         = $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/$(GRADE_VARIANT)
GRADE_ECO_RESULTS  = $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(GRADE_ECO_VARIANT)
GRADE_ECO_REPORTS  = $(abspath $(FLOW_WORK))/reports/asap7/$(DESIGN)/$(GRADE_ECO_VARIANT)
GRADE_ECO_LOGS     = $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/$(GRADE_ECO_VARIANT)
GRADE_FLOW = $(FLOW) FLOW_VARIANT=$(GRADE_VARIANT) NETLIST=$(abspath $(GRADE_NETLIST)) FLOW_SDC=$(abspath $(GRADE_FLOW_SDC)) \
  POST_GLOBAL_PLACE_TCL=$(abspath flow/spare_global_place.tcl) CLOCK_PLAN_TCL=$(abspath $(GRADE_CLOCK_PLAN)) \
  $(GRADE_FLOW_ARGS) -o $(GRADE_RESULTS)/1_2_yosys.v -o $(GRADE_RESULTS)/1_2_yosys.sdc

.PHONY: grade-layout grade-place grade-cts grade-route grade-gds grade-last-stage

# A netlist or SDC of new content starts the grade's layout over, and one
# that was only written again keeps it.
$(GRADE_RESULTS)/1_2_yosys.v: $(GRADE_NETLIST) $(GRADE_FLOW_SDC)
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set (tools/tools.mk)"; exit 1; }
	@if cmp -s $(GRADE_NETLIST) $@ && cmp -s $(GRADE_FLOW_SDC) $(GRADE_RESULTS)/1_2_yosys.sdc; then \
	  echo "grade layout: netlist and constraints unchanged, stages kept"; touch $@; exit 0; fi; \
	rm -rf $(GRADE_RESULTS) $(GRADE_REPORTS) $(GRADE_LOGS) && \
	mkdir -p $(GRADE_RESULTS) && \
	cp $(GRADE_FLOW_SDC) $(GRADE_RESULTS)/1_2_yosys.sdc && \
	cp $(GRADE_NETLIST) $@

grade-place: $(GRADE_RESULTS)/1_2_yosys.v
	$(GRADE_FLOW) place

grade-cts: $(GRADE_RESULTS)/1_2_yosys.v
	$(GRADE_FLOW) cts

grade-route: $(GRADE_RESULTS)/1_2_yosys.v
	$(GRADE_FLOW) route

grade-gds: $(GRADE_RESULTS)/1_2_yosys.v
	$(GRADE_FLOW) finish

grade-last-stage: $(GRADE_SHIFT_SDC)
	test -f $(GRADE_RESULTS)/6_final.odb
	$(GRADE_FLOW) FLOW_VARIANT=$(GRADE_ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_1_eco \
	  ECO_START=$(GRADE_RESULTS)/6_final.odb ECO_START_SDC=$(GRADE_RESULTS)/6_final.sdc \
	  ECO_SDC=$(abspath $(GRADE_FLOW_SDC)) ECO_SHIFT_SDC=$(abspath $(GRADE_SHIFT_SDC)) SCAN_RECORD_DIR=$(GRADE_REPORTS) \
	  ECO_HOLD_MARGIN=$(GRADE_HOLD_MARGIN) ECO_PRE_REPAIR_TCL=$(abspath flow/shift_crossing_hold.tcl)
	$(GRADE_FLOW) FLOW_VARIANT=$(GRADE_ECO_VARIANT) do-6_report do-gds
	cp $(GRADE_ECO_RESULTS)/6_1_fill.sdc $(GRADE_ECO_RESULTS)/6_final.sdc

grade-layout:
	$(MAKE) --no-print-directory grade-gds
	$(MAKE) --no-print-directory grade-last-stage

# Timing by clock, area and congestion of the grade's placed and final layout.
.PHONY: grade-place-report grade-final-report
grade-place-report:
	$(GRADE_FLOW) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=3_6_place_report REPORT_STAGE=3_place

grade-final-report:
	$(GRADE_FLOW) FLOW_VARIANT=$(GRADE_ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) \
	  RUN_LOG_NAME_STEM=7_2_eco_report REPORT_STAGE=6_final
