# LAYOUT
# The stock flow runs on laypnr, which takes OpenROAD's commands.
OPENROAD_EXE ?= $(shell command -v laypnr)

# laypnr's tree builder spends skew on timing unless -max_skew bounds it
# (about 120 ps of skew without it, 30 to 40 ps with it).
export CTS_TOOL_ARGS ?= -max_skew 40

# laypnr's timer takes two inputs of one gate on the same net as switching
# together, and OpenSTA, which sign-off times with, does not. The hand-off
# views are written with that credit off (set_joint_inputs), or an input arc
# comes out up to 16 ps above sign-off's path.
export HANDOFF_TOOL_TCL ?= set_joint_inputs 0

# SYNTHESIS
DESIGN_TOP ?= dipladenia_wb
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 8
SYNTH_MAX_SLVT_PCT ?= 28
SYNTH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SYNTH_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))' 2>/dev/null)
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
# The functional mode's constraints, which also set the synthesis clock; a
# speed grade passes its own.
SYNTH_FUNC_SDC ?= constraints/func.sdc
# 1 keeps each unit's instance path in the names of its cells.
SYNTH_UNIT_NAMES ?= 0

# LVT comes first and gives the flops and clock cells; SLVT serves late paths.
SYNTH_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SYNTH_CELL_LIBS = $(foreach vt,LVT SLVT,\
  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_MACROS := fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
SYNTH_MACRO_LIBS = $(foreach macro,$(SYNTH_MACROS),$(SYNTH_LIB_DIR)/$(macro).lib)

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cell_count.txt $(SYNTH_DIR)/$(DESIGN_TOP).sdc $(SYNTH_DIR)/$(DESIGN_TOP)_shift.sdc

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_FUNC_SDC) constraints/common.tcl $(wildcard design.json) $(SYNTH_FILES)
	@test -n "$(SYNTH_FILES)" || { echo "synthesis: design.json names no RTL files"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(DESIGN_TOP) SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACROS="$(SYNTH_MACROS)" \
	SYNTH_FILES="$(SYNTH_FILES)" SYNTH_INCLUDES="$(SYNTH_INCLUDES)" SYNTH_SDC=$(SYNTH_FUNC_SDC) SYNTH_UNIT_NAMES=$(SYNTH_UNIT_NAMES) \
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true

$(SYNTH_DIR)/cell_count.txt: $(SYNTH_NETLIST) scripts/count_cells.tcl
	tclsh scripts/count_cells.tcl $< -max_slvt_pct $(SYNTH_MAX_SLVT_PCT) $(addprefix -lef ,$(wildcard $(PLATFORM_DIR)/lef/*.lef)) > $@.partial
	mv $@.partial $@
	cat $@

# The flow copies its SDC elsewhere, so it gets the mode files with their pieces written in.
$(SYNTH_DIR)/$(DESIGN_TOP).sdc: $(SYNTH_FUNC_SDC) constraints/common.tcl scripts/flatten_sdc.tcl
	mkdir -p $(SYNTH_DIR)
	tclsh scripts/flatten_sdc.tcl $(SYNTH_FUNC_SDC) $@

$(SYNTH_DIR)/$(DESIGN_TOP)_shift.sdc: constraints/shift.sdc constraints/common.tcl scripts/flatten_sdc.tcl
	mkdir -p $(SYNTH_DIR)
	tclsh scripts/flatten_sdc.tcl constraints/shift.sdc $@

# EQUIVALENCE
# The checker refuses paths through links, so it works in the real build folder.
EQ_DIR ?= $(realpath build)/eq
EQ_NAME ?= synth
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_WALL_S ?= 3600
EQ_THREADS ?= 8
EQ_CLOCKS := clk_core, clk_fab, clk_pix, clk_cfg, scan_clk
EQ_JOB := $(EQ_DIR)/$(EQ_NAME)
comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS))))

.PHONY: eqcheck equivalence
equivalence: eqcheck

# Where the reference holds an unknown value (findings x, undriven, full_case, parallel_case),
# the netlist may take either value there (golden_x: dont_care).
eqcheck: $(EQ_NETLIST)
	@test -n "$(realpath build)" || { echo "equivalence: build/ is missing"; exit 1; }
	rm -rf $(EQ_JOB)
	mkdir -p $(EQ_JOB)/in
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)) \
	  $(addprefix -I ,$(SYNTH_INCLUDES)) --ignore-assertions --remove-port scan_out \
	  --findings $(EQ_JOB)/in/ref.findings -o $(EQ_JOB)/in/ref.v $(SYNTH_FILES) > $(EQ_JOB)/ref.log 2>&1 \
	  || { tail -20 $(EQ_JOB)/ref.log; exit 1; }
	tclsh scripts/remove_netlist_ports.tcl $(EQ_NETLIST) $(EQ_JOB)/in/net.v scan_out
	cp -r $(EQ_STAGES) $(EQ_JOB)/in/stages
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_JOB)/in/ref.findings; then golden_x=dont_care; fi; \
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e 's|@CLOCKS@|$(EQ_CLOCKS)|' \
	  -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@WALL_S@|$(EQ_WALL_S)|' -e 's|@THREADS@|$(EQ_THREADS)|' \
	  tools/eqcheck.yaml.in > $(EQ_JOB)/job.yaml
	cd $(EQ_JOB) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep -E 'Verdict|ERROR' $(EQ_JOB)/run.log; exit $$status
