# RELEASE 2.2 LAYOUT
# Release 2.1's netlist (same RTL, same synthesis at 833 ps) laid out anew at
# an outline of its own as the flow variant area, with the release 2.1
# stages, and the last stage on it as the variant area_eco, which is final.
#
# OUTLINE (doc/area_plan.rst)
# Release 2.1's netlist holds 16,668 um2 of cells and macros at the
# floorplan (4,215 of standard cells as synthesized, 12,453 of macros). At
# the specification's 54% starting utilization that needs a core of
# 30,867 um2. A 3:2 die whose sides are whole multiples of 2.16 um (8 rows,
# 40 sites, 45 M4 tracks) and a core 2.16 um inside it on every side:
#   die   220.32 x 146.88 um = 32,361 um2 (102 and 68 steps of 2.16 um)
#   core  216.00 x 142.56 um = 30,793 um2
#   starting utilization 16,668 / 30,793 = 54.13%
# The next smaller grid die, 218.16 x 146.88, is not 3:2 and starts at 54.7%.
AREA_DIE  = 0 0 220.32 146.88
AREA_CORE = 2.16 2.16 218.16 144.72
AREA_FLOW_SDC    ?= $(LOWPOWER_DIR)/synth/$(DESIGN).sdc
AREA_SHIFT_SDC   ?= $(LOWPOWER_DIR)/synth/$(DESIGN)_shift.sdc
AREA_CLOCK_PLAN   = flow/clock_plan_area.tcl
# The last stage repairs hold to 12 ps, as in release 1.2. On the grade's
# first layout, 15 ps took 2,241 more hold buffers and 20 ps 5,093 more, and
# 15 ps moved the worst hold at FF in scan shift at sign-off only from +2.9
# to +3.7 ps, since that path reads 8 ps better in the flow's session.
AREA_HOLD_MARGIN ?= 12
# A clock pin of a gate or of a tree behind a gate that reads slower than
# this at placement estimates, far from its net's driver, gets a repeater of
# its own (flow/cts_post.tcl). The estimate came within 1 ps of sign-off on
# such wires (58.7 and 61.6 ps against 59.4 and 61.1), so 55 ps leaves 5 ps
# of margin to the limit.
AREA_CLOCK_GATE_SLEW = 55
AREA_CLOCK_FAR_PIN   = 30
# The last stage reads the sequential libraries as sign-off does, and takes
# surplus hold buffers off the blender inputs (flow/hold_trim.tcl).
AREA_ECO_ARGS = ECO_LIBRARY_COPY=1 ECO_HOLD_TRIM_PORTS='bl_*' $(AREA_ECO_EXTRA)
AREA_VARIANT      = area
AREA_ECO_VARIANT  = area_eco
AREA_RESULTS      = $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(AREA_VARIANT)
AREA_REPORTS      = $(abspath $(FLOW_WORK))/reports/asap7/$(DESIGN)/$(AREA_VARIANT)
AREA_LOGS         = $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/$(AREA_VARIANT)
AREA_ECO_RESULTS  = $(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$(AREA_ECO_VARIANT)
AREA_ECO_REPORTS  = $(abspath $(FLOW_WORK))/reports/asap7/$(DESIGN)/$(AREA_ECO_VARIANT)
AREA_ECO_LOGS     = $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN)/$(AREA_ECO_VARIANT)
AREA_FLOW = $(FLOW) FLOW_VARIANT=$(AREA_VARIANT) NETLIST=$(abspath $(LOWPOWER_NETLIST)) FLOW_SDC=$(abspath $(AREA_FLOW_SDC)) \
  POST_GLOBAL_PLACE_TCL=$(abspath flow/spare_global_place.tcl) CLOCK_PLAN_TCL=$(abspath $(AREA_CLOCK_PLAN)) \
  DIE_AREA="$(AREA_DIE)" CORE_AREA="$(AREA_CORE)" CLOCK_GATE_SLEW_PS=$(AREA_CLOCK_GATE_SLEW) CLOCK_FAR_PIN_UM=$(AREA_CLOCK_FAR_PIN) \
  $(AREA_FLOW_ARGS) -o $(AREA_RESULTS)/1_2_yosys.v -o $(AREA_RESULTS)/1_2_yosys.sdc

.PHONY: area-layout area-place area-cts area-grt area-route area-gds area-last-stage

# A netlist or SDC of new content starts the layout over, and one
# that was only written again keeps it.
$(AREA_RESULTS)/1_2_yosys.v: $(LOWPOWER_NETLIST) $(AREA_FLOW_SDC)
	@test -n "$(OPENROAD_EXE)" || { echo "OPENROAD_EXE is not set (tools/tools.mk)"; exit 1; }
	@if cmp -s $(LOWPOWER_NETLIST) $@ && cmp -s $(AREA_FLOW_SDC) $(AREA_RESULTS)/1_2_yosys.sdc; then \
	  echo "release 2.2 layout: netlist and constraints unchanged, stages kept"; touch $@; exit 0; fi; \
	rm -rf $(AREA_RESULTS) $(AREA_REPORTS) $(AREA_LOGS) && \
	mkdir -p $(AREA_RESULTS) && \
	cp $(AREA_FLOW_SDC) $(AREA_RESULTS)/1_2_yosys.sdc && \
	cp $(LOWPOWER_NETLIST) $@

area-place: $(AREA_RESULTS)/1_2_yosys.v
	$(AREA_FLOW) place

area-cts: $(AREA_RESULTS)/1_2_yosys.v
	$(AREA_FLOW) cts

# Global route alone, where a trial is judged.
area-grt: $(AREA_RESULTS)/1_2_yosys.v
	$(AREA_FLOW) grt

area-route: $(AREA_RESULTS)/1_2_yosys.v
	$(AREA_FLOW) route

area-gds: $(AREA_RESULTS)/1_2_yosys.v
	$(AREA_FLOW) finish

area-last-stage: $(AREA_SHIFT_SDC)
	test -f $(AREA_RESULTS)/6_final.odb
	$(AREA_FLOW) FLOW_VARIANT=$(AREA_ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_1_eco \
	  ECO_START=$(AREA_RESULTS)/6_final.odb ECO_START_SDC=$(AREA_RESULTS)/6_final.sdc \
	  ECO_SDC=$(abspath $(AREA_FLOW_SDC)) ECO_SHIFT_SDC=$(abspath $(AREA_SHIFT_SDC)) SCAN_RECORD_DIR=$(AREA_REPORTS) \
	  ECO_HOLD_MARGIN=$(AREA_HOLD_MARGIN) ECO_PRE_REPAIR_TCL=$(abspath flow/shift_crossing_hold.tcl) $(AREA_ECO_ARGS)
	$(AREA_FLOW) FLOW_VARIANT=$(AREA_ECO_VARIANT) do-6_report do-gds
	cp $(AREA_ECO_RESULTS)/6_1_fill.sdc $(AREA_ECO_RESULTS)/6_final.sdc

area-layout:
	$(MAKE) --no-print-directory area-gds
	$(MAKE) --no-print-directory area-last-stage

# Timing by clock, area and congestion of the placed and final layout.
.PHONY: area-place-report area-final-report
area-place-report:
	$(AREA_FLOW) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=3_6_place_report REPORT_STAGE=3_place

area-final-report:
	$(AREA_FLOW) FLOW_VARIANT=$(AREA_ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) \
	  RUN_LOG_NAME_STEM=7_2_eco_report REPORT_STAGE=6_final

# TRIAL T7 (run R27, doc/area_plan.rst, Units along the data flow)
# The colour converter held north of banks 0 to 2 during global placement
# alone, through global routing, in a variant of its own with 4 threads as
# it ran. The comparison reads both variants' stage metrics.
AREA_T7_VARIANT = area_t7
AREA_T7_REGION  = u_color_converter,8.64,97.2,75.6,142.56
.PHONY: area-trial-region area-trial-region-report
area-trial-region:
	$(MAKE) --no-print-directory area-grt AREA_VARIANT=$(AREA_T7_VARIANT) \
	  AREA_FLOW_ARGS="NUM_CORES=4 PRE_GLOBAL_PLACE_TCL=$(abspath flow/unit_region.tcl) \
	  POST_GLOBAL_PLACE_TCL=$(abspath flow/unit_region_release.tcl) \
	  UNIT_REGION_NEXT=$(abspath flow/spare_global_place.tcl) UNIT_REGION=$(AREA_T7_REGION)"

area-trial-region-report:
	python3 scripts/trial_compare.py --logs $(abspath $(FLOW_WORK))/logs/asap7/$(DESIGN) $(AREA_VARIANT) $(AREA_T7_VARIANT)
	for variant in $(AREA_VARIANT) $(AREA_T7_VARIANT); do \
	  $(AREA_FLOW) FLOW_VARIANT=$$variant run RUN_SCRIPT=$(abspath scripts/unit_centroids.tcl) RUN_LOG_NAME_STEM=5_1_unit_centroids \
	    CENTROID_ODB=$(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$$variant/5_1_grt.odb || exit 1; \
	done

# HOLD BUFFERS AT THE MACRO INPUTS (run R27)
# The hold buffers in front of each macro input, and the worst hold path into
# each macro bus at FF in func, on the final layouts of releases 2.1 and 2.2.
# The paths are timed in the layout tool's timer, which compares the two
# layouts alike; OpenROAD stopped with a crash reading the path ends'
# properties.
MACRO_HOLD_VARIANTS ?= $(LOWPOWER_ECO_VARIANT) $(AREA_ECO_VARIANT)
.PHONY: area-macro-hold
area-macro-hold:
	for variant in $(MACRO_HOLD_VARIANTS); do \
	  results=$(abspath $(FLOW_WORK))/results/asap7/$(DESIGN)/$$variant; \
	  test -f $$results/6_final.def || { echo "macro hold: no final layout of $$variant"; exit 1; }; \
	  $(FLOW) FLOW_VARIANT=$$variant run RUN_SCRIPT=$(abspath scripts/hold_by_macro.tcl) RUN_LOG_NAME_STEM=7_3_hold_by_macro \
	    HOLD_ODB=$$results/6_final.odb || exit 1; \
	  $(FLOW) FLOW_VARIANT=$$variant NUM_CORES=1 run \
	    RUN_SCRIPT=$(abspath scripts/macro_hold_paths.tcl) RUN_LOG_NAME_STEM=7_3_macro_hold_paths \
	    MACRO_HOLD_LIBS=FAST_LIB_FILES MACRO_HOLD_DEF=$$results/6_final.def MACRO_HOLD_SPEF=$$results/6_final.spef \
	    MACRO_HOLD_SDC=$(abspath $(GRADE_SDC)) || exit 1; \
	done
