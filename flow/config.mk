export DESIGN_NAME     = dipladenia_wb
export DESIGN_NICKNAME = dipladenia_wb
export PLATFORM        = asap7

export FLOW_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# SYNTHESIS
# The netlist and the SDC come from the top-level Makefile.
export SYNTH_NETLIST_FILES ?= $(NETLIST)
export SDC_FILE            ?= $(FLOW_SDC)

# LIBRARIES
# LVT is the base flavour, SLVT is used for speed and for the clk_core tree.
# Steps that read one corner read the slow one; the platform's default is
# the fast one.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

MACRO_NAMES = fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Outline from the first synthesis (31,845 cells) at 54% utilization of the
# core by cells and macros, with a 3:2 die whose sides are whole multiples
# of 2.16 um (8 rows, 40 sites, 45 M4 tracks) so that macro and row origins
# share one grid. The core is 2.16 um inside the die on every side.
#   cells   from the netlist, as synthesized                  =  4,617 um2
#   macros  8 x 16.72 x 84 + 4 x 8.36 x 28 + 8.36 x 33.6      = 12,453 um2
#   core    (4,617 + 12,453) / 0.54                           = 31,611 um2
#   die     223.56 x 149.04, core 219.24 x 144.72             = 31,728 um2
#   starting utilization 17,070 / 31,728                      =  53.8%
export DIE_AREA  = 0 0 223.56 149.04
export CORE_AREA = 2.16 2.16 221.40 146.88

export PRE_FLOORPLAN_TCL  = $(FLOW_CONFIG_DIR)floorplan_pre.tcl
export FOOTPRINT_TCL      = $(FLOW_CONFIG_DIR)pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_CONFIG_DIR)scan_swap.tcl

# MACROS
# Rows stop 0.54 um from a macro's side, so that a 15.12 um bank channel
# keeps rows of 14.04 um, which still get taps.
export MACRO_PLACEMENT_TCL = $(FLOW_CONFIG_DIR)macro_place.tcl
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 1.08

# TAPS, CLOCK MUXES AND POWER
export POST_TAPCELL_TCL = $(FLOW_CONFIG_DIR)clock_mux_place.tcl
export PDN_TCL          = $(FLOW_CONFIG_DIR)pdn.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)scan_stitch.tcl

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_CONFIG_DIR)cts_pre.tcl
export FLOW_SDC_FILE          = $(FLOW_SDC)
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export CTS_CORE_BUF_LIST      = BUFx12f_ASAP7_75t_SL
export POST_CTS_TCL           = $(FLOW_CONFIG_DIR)cts_post.tcl
# Groups and offsets of the clock schedule; a speed grade passes its own.
export CLOCK_PLAN_TCL        ?= $(FLOW_CONFIG_DIR)clock_plan.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_CONFIG_DIR)final_report_pre.tcl
