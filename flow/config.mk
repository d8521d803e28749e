# ============================================================================
# config.mk : ORFS settings for weft_rco in ASAP7
# ============================================================================

WEFT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export WEFT_ROOT

export DESIGN_NAME     = weft_rco
export DESIGN_NICKNAME = weft_rco
export PLATFORM        = asap7

KIT_DIR = $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export VERILOG_FILES = $(sort $(wildcard $(WEFT_ROOT)/rtl/*.sv))
export SDC_FILE      = $(WEFT_ROOT)/flow/flow.sdc

export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeregfile_128x64.lef \
                         $(KIT_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The regfiles ship no layout, so the GDS merge must accept empty cells
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# SS for synthesis and setup, FF beside it for hold repair
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT first: it gives the flops and the clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER          = 1
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# The stock FAx1/HAxp5 adder map is slow at SS
export ADDER_MAP_FILE =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# L outline: bounding box of 246 um with the northeast quarter cut away,
# the largest that the die-area goal of 60,516 um2 allows. The L's core is
# three quarters of the core box. Synthesis of the current RTL (synth-11)
# gives 19,306 um2 of cells, about 21,140 um2 with the scan flops, beside
# 2,996 um2 of regfiles, which at 53% would need a 250.7 um die; at 246 um
# the L starts at about 55%, an open item of the closure work.
export DIE_AREA  = 0 0 246.0 246.0
export CORE_AREA = 2.16 2.16 243.84 243.84

# Rows stop six row heights short of the notch, leaving room for the
# notch pins and their access
export WEFT_NOTCH_KEEPOUT = 1.62

export POST_FLOORPLAN_TCL  = $(WEFT_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(WEFT_ROOT)/flow/macros.tcl
export PDN_TCL             = $(WEFT_ROOT)/flow/pdn.tcl

export MACRO_PLACE_HALO  = 3 3
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(WEFT_ROOT)/flow/pins.tcl
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M3 M5
export PLACE_PINS_ARGS      = -min_distance 3 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

export POST_GLOBAL_PLACE_TCL  = $(WEFT_ROOT)/flow/global_place.tcl
export POST_RESIZE_TCL        = $(WEFT_ROOT)/flow/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL  = $(WEFT_ROOT)/flow/connect_supplies.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Hold margin above the SDC's 8 ps hold uncertainty. At 20 ps, cts-2 on
# place-8 found 29,170 failing endpoints at FF with a mean slack of -4.4 ps,
# nearly all scan inputs, and repaired 18,560 of them in an hour; 10 ps
# keeps a margin for the routed parasitics without that bulk.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# The flow's per-stage metrics reports take time at this size; the
# project's own reports and sign-off give the figures
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export PRE_GLOBAL_ROUTE_TCL = $(WEFT_ROOT)/flow/global_route.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(WEFT_ROOT)/flow/final_report.tcl
