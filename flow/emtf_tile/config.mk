# -----------------------------------------------------------------------------
# config.mk : ORFS settings of the track-finding tile
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export DESIGN_NAME     = emtf_tile
export DESIGN_NICKNAME = emtf_tile
export PLATFORM        = asap7
export WORK_HOME       = build/flow/emtf_tile
export VERILOG_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/emtf_tile.json"))["files"]))')
export SDC_FILE        = constraints/emtf_tile/flow.sdc
export EMTF_SDC        = constraints/emtf_tile/flow.sdc

# -----------------------------------------------------------------------------
# Corners and setup
# -----------------------------------------------------------------------------
export CORNER               = WC
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES    = $(TC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = flow/emtf_tile/setup.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 831.6

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
export EMTF_UTILIZATION = 54
export EMTF_ASPECT      = 1.08
export EMTF_KEEPOUT     = 12
export PRE_FLOORPLAN_TCL  = flow/emtf_tile/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/emtf_tile/keepout.tcl
export PDN_TCL            = flow/emtf_tile/pdn.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export EMTF_SCAN_CHAINS              = 5
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/emtf_tile/stitch.tcl
export PRE_IO_PLACEMENT_TCL          = flow/emtf_tile/pins.tcl
export PLACE_DENSITY                 = 0.62
export POST_DETAIL_PLACE_TCL         = flow/common/checks.tcl
# Slew is repaired 20% inside the limits: the halo nets of run 3 were repaired
# on estimates and reached 376 to 393 ps against 320 ps once extracted.
export SLEW_MARGIN                   = 20

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/emtf_tile/clock.tcl
# Hold is repaired 10 ps beyond the SDC's uncertainty, which covers the 4 to
# 6 ps that hold inside a block loses in flat timing at the top.
export HOLD_SLACK_MARGIN      = 10
# Setup is repaired 10 ps beyond zero: run 3 lost 5 ps from global route to
# the extracted route.
export SETUP_SLACK_MARGIN     = 10

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
export POST_DETAIL_ROUTE_TCL = flow/emtf_tile/keepout_check.tcl

# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = flow/emtf_tile/keepout_check.tcl

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
export SKIP_REPORT_METRICS = 0

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# Input transition up to which the timing model's arcs are used, in ps
# (views.tcl); the top keeps its edges at the tile's inputs within it.
export EMTF_MODEL_MAX_TRANSITION = 150
