# ============================================================================
# config.mk   OpenROAD flow settings of credit_scheduler
# ============================================================================

export PROJECT_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_SCRIPTS      := $(PROJECT_ROOT)/flow/scripts
export CONSTRAINTS_DIR   := $(PROJECT_ROOT)/constraints

export DESIGN_NAME        = credit_scheduler
export DESIGN_NICKNAME    = credit_scheduler
export PLATFORM           = asap7
export NUM_CORES          = 8

# The stock metrics report of each stage takes over ten minutes here and
# reads constraints that predate the tree. Own reports follow each stage.
export SKIP_REPORT_METRICS = 1

# ============================================================================
# Sources and libraries
# ============================================================================

export VERILOG_FILES     := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_ROOT)/design.json))
export SDC_FILE           = $(CONSTRAINTS_DIR)/credit_scheduler_flow.sdc

# The flow SDC sources the functional one, so the period is given here.
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Flops take the first flavour; the clock tree's buffers are named in
# CTS_ARGS. RVT stays in for the clock gate wrapper, which instantiates
# ICGx1_ASAP7_75t_R.
export ASAP7_USE_VT       = LVT RVT SLVT

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY    = fake.*

# Slow corner for synthesis, slow and fast for repair. The register file
# has one typical view only, which serves in both corners.
export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE         :=

# The port pacers map for area within the clock period
# (flow/scripts/synth_area.tcl), 37 against 58 um2 a pacer in the drop's
# trials, with their slowest path at 787 ps against the 1,250 ps period.
# The repair of the bank update path took the base to 54.0% at floorplan
# in the frozen outline (run full_12) without it.
export SYNTH_SCRIPT            = $(FLOW_SCRIPTS)/synth_area.tcl

# ============================================================================
# Floorplan
# ============================================================================

# 3:2 outline. The core holds the cells, taps and scan flip-flops at 52%
# of its area outside the register files.
export DIE_AREA             = 0 0 182.250 121.500
export CORE_AREA            = 2.160 2.160 180.090 119.340

# Tiles stand 2.2 to 2.4 um apart, so rows ending 1.2 um above or below
# and 1.3 um beside a register file leave no row between two tiles.
export MACRO_PLACE_HALO     = 1 1
export MACRO_ROWS_HALO_X    = 1.3
export MACRO_ROWS_HALO_Y    = 1.2

export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_replace.tcl
export IO_CONSTRAINTS       = $(FLOW_SCRIPTS)/io_constraints.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/macro_placement.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/regions.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl

export MAX_ROUTING_LAYER    = M7

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY                 = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# The base revision's pins, put back after the pin placer
# (eco/credit_scheduler_pins.tcl)
export POST_IO_PLACEMENT_TCL         = $(FLOW_SCRIPTS)/pins_from_base.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_SCRIPTS)/fence_release.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_SCRIPTS)/repair_place.tcl

# ============================================================================
# Clock tree and repair
# ============================================================================

# A BUFx12 tree on M5, each register file on a buffer of its own. The
# flip-flops behind clock gates were the earliest sinks (289 ps against a
# mean of 313 ps in the first full run), so gated branches are balanced in
# levels with the free ones. The LVT tree of run full_2 took 336.1 ps
# against the plan's 300 ps, so the tree's buffers are SLVT; they are under
# 3% of the cells against the SLVT limit of 28%.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list BUFx12_ASAP7_75t_SL -balance_levels
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/pre_cts.tcl

# Each register file keeps its own buffer, as in release 1.0, and the
# buffer drives the file's two clock gates. The buffer stands beside a tree
# buffer four levels above the register file's nearest leaf, where the
# fastest buffer and gate come about 20 to 40 ps early on the estimate
# (post_cts.tcl), and drives its own net to the gates beside the macro.
# Each pin is tuned to its arrival in release 1.0 (run full_5),
# REGFILE_CLOCK_AIM ps earlier, by the buffer's flavour and the gates'
# strength and flavour within the DC family of ICG cells; each kind shares
# one footprint, so the routing ECO stage chooses again on extracted wires
# at both corners. The placement estimate after the tree read 29.9 ps above
# sign-off's extraction on these pins in that run (27.5 to 32.7 ps), which
# REGFILE_CLOCK_OFFSET takes back.
export REGFILE_CLOCK_TARGETS  = $(PROJECT_ROOT)/runs/regfile_clock_1_0_base.csv
export REGFILE_CLOCK_OFFSET   = -29.9
export REGFILE_CLOCK_AIM      = 1.0
export REGFILE_GATE_STRENGTHS = x4DC x5p33DC x6p67DC x8DC
export REGFILE_BUFFER_LEVEL   = 4
# The buffers of the outer banks stood 61 to 78 um from their gates in run
# drop_9, and wire that long takes about as long at FF as at SS. A buffer
# can stand no further than REGFILE_BUFFER_REACH from its gates
# (post_cts.tcl), or beside its feeder where it is 0. At 40 and 50 um the
# longer branches of the feeder's net made the free tree 4 to 7 ps later
# on global routing's parasitics (trials t1 and t2, runs/clock_channels.rst),
# and the tree's channel copies alone gave the outer banks' pins as much
# room between the corners, so the buffers stay beside their feeders.
export REGFILE_BUFFER_REACH   = 0

# Flip-flops further than this from their leaf buffer are brought to it
# after the tree is built (clock_sinks.tcl), in um
export CLOCK_SINK_REACH       = 20

export HOLD_SLACK_MARGIN      = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl

# ============================================================================
# Routing and final
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/pre_grt.tcl
export PRE_FINAL_REPORT_TCL   = $(FLOW_SCRIPTS)/layer_rc.tcl
