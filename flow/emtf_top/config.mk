# -----------------------------------------------------------------------------
# config.mk : ORFS settings of the sector top
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export DESIGN_NAME     = emtf_top
export DESIGN_NICKNAME = emtf_top
export PLATFORM        = asap7
export WORK_HOME       = build/flow/emtf_top
export VERILOG_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/emtf_top.json"))["files"]))')
export SDC_FILE        = constraints/emtf_top/flow.sdc
export EMTF_SDC        = constraints/emtf_top/flow.sdc

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SYNTH_BLACKBOXES = emtf_tile
export GDS_ALLOW_EMPTY  = fake.*

# -----------------------------------------------------------------------------
# Corners and setup
# -----------------------------------------------------------------------------
export CORNER                = WC
export ASAP7_USE_VT          = LVT RVT SLVT
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = flow/emtf_top/setup.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 831.6
export SYNTH_CANONICALIZE_TCL  = flow/emtf_top/synth.tcl
