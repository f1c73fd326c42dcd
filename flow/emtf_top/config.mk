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
# The tile's views come from its own run; a different set can be named on
# the command line.
export EMTF_TILE_VIEWS ?= build/flow/emtf_tile/views
export EMTF_TILE_LEF   ?= $(EMTF_TILE_VIEWS)/emtf_tile.lef
export EMTF_TILE_GDS   ?= build/flow/emtf_tile/views/emtf_tile.gds

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                          $(EMTF_TILE_LEF)
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_GDS   = $(EMTF_TILE_GDS)
export SYNTH_BLACKBOXES = emtf_tile
export GDS_ALLOW_EMPTY  = fake.*

# -----------------------------------------------------------------------------
# Corners and setup
# -----------------------------------------------------------------------------
export CORNER                = WC
export ASAP7_USE_VT          = LVT RVT SLVT
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(EMTF_TILE_VIEWS)/emtf_tile_slow.lib
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(EMTF_TILE_VIEWS)/emtf_tile_fast.lib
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

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
export EMTF_EDGE           = 10
export EMTF_CHANNEL        = 10
export EMTF_SPINE          = 54
export EMTF_BUMP_PITCH     = 50
export PRE_FLOORPLAN_TCL   = flow/emtf_top/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/emtf_top/macros.tcl
export PDN_TCL             = flow/emtf_top/pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/emtf_top/stitch.tcl
export POST_GLOBAL_PLACE_TCL         = flow/emtf_top/gates.tcl
export PRE_IO_PLACEMENT_TCL          = flow/emtf_top/pins.tcl
export PLACE_DENSITY                 = 0.60
export POST_DETAIL_PLACE_TCL         = flow/common/checks.tcl

# Slew and load repair keep 20% inside the sign-off limits, as in the tile.
export SLEW_MARGIN                   = 20
export CAP_MARGIN                    = 20

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/emtf_top/clock_pre.tcl
export POST_CTS_TCL           = flow/emtf_top/clock.tcl
# 6 ps with the kit's hold buffers (clock.tcl); 15 ps with BUFx2 alone spent
# 4,293 hold buffers in release run 1.
export HOLD_SLACK_MARGIN      = 6
export SETUP_SLACK_MARGIN     = 0

# Strong buffers on the M5 wire estimate keep the insertion delay short;
# the stock list let the tree reach about 380 ps at the unit gates. The
# builder balances each net alone (-no_insertion_delay): its own balancing
# across gates left ungated flops 170 ps after gated ones in run 4, and the
# clock stage brings every sink class to one target instead.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list BUFx12_ASAP7_75t_L -no_insertion_delay

# Repair margins at the tiles' timing model, over the clock's uncertainty:
# setup at each tile's clock pin and hold at the registers that capture the
# tiles' cand_ outputs (model_margins.tcl, sourced by the clock, global-route
# and ECO stages). The model's setup arcs are taken at a 0 ps input edge and
# hold within its 150 ps input transition limit; in release run 1 a pin
# reached with a 164 ps edge met setup 63 ps later than the model, about
# 0.38 ps per ps of edge, so 150 ps costs about 57 ps. The model's earliest
# clock-to-output arcs now agree with the layout to 7 ps (views.tcl; run 1's
# model gave cand_ 24.8 ps late), and the hold margin covers what remains.
# Since the global-route stage buffers each tile input driven from afar
# beside its pin, the setup margin covers 65 ps of edge: in the first run
# with those buffers (at 3f6dccf, with a 60 ps margin) every tile input with
# under 200 ps of slack at global route had an edge of 23 ps or less, and
# the largest edges (112 ps, halo bits driven by the neighbouring tile) had
# over 200 ps. After repair the global-route and ECO stages report each tile
# input whose edge would cost more than its slack and the margin allow
# (model_margins.tcl); the flat timing check reads the edges as they are.
export EMTF_MODEL_MARGINS      = flow/emtf_top/model_margins.tcl
export EMTF_MODEL_SETUP_MARGIN = 25
export EMTF_MODEL_HOLD_MARGIN  = 10
# Hold at the tiles' inputs: the model's hold arcs leave out the derates on
# the tile's own clock and input paths, 14 ps at FF in run emtf_top_13, and
# the setup margin's uncertainty on the tile's clock pin replaces the
# clock's hold uncertainty there (model_margins.tcl).
export EMTF_MODEL_INPUT_HOLD_MARGIN = 15

# The tile's insertion delay at SS, in ps. Empty takes the middle of the
# slow view's min and max clock-tree paths, which a view of the placed tile
# does not have.
export EMTF_TILE_LATENCY     ?=

# Timing repair after the tree. 0 builds the tree alone, for a first layout
# whose repair is left to a later stage.
export EMTF_CTS_REPAIR       ?= 1

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# Repair at global route is skipped. In run 2 it spent 20 minutes on the
# scan enable, which the flow constraints time at the core period, and then
# inserted buffers for 700 passes without moving the one hold endpoint left.
export SKIP_INCREMENTAL_REPAIR = 1

# Slew, setup and hold are repaired after global route. Run 8 read -50.7 ps
# of setup there (hold +0.5 ps), repaired to -0.9 ps, and lost 9.4 ps of
# setup and 3.3 ps of hold on the way to the routed database; the margins
# below cover that loss.
export POST_GLOBAL_ROUTE_TCL  = flow/emtf_top/grt_repair.tcl
export EMTF_GRT_SETUP_MARGIN  = 20
export EMTF_GRT_HOLD_MARGIN   = 6
# Run 9's spine copy nets gained at least 38% of slew and 26% of load from
# global route (inside the 20% margins) to the routed database.
export EMTF_GRT_SLEW_MARGIN   = 40
export EMTF_GRT_CAP_MARGIN    = 35
# A tile input whose driver is more than EMTF_TILE_INPUT_REACH um away gets a
# buffer of its own EMTF_TILE_INPUT_OFFSET um from the pin, ahead of that
# repair: in run 11 the routed halo nets of 90 to 125 um read up to 92 ps
# more transition at the tile pins than global route's estimate, and three
# went over the model's 150 ps input limit (grt_repair.tcl).
export EMTF_TILE_INPUT_REACH  = 60
export EMTF_TILE_INPUT_OFFSET = 10
export EMTF_TILE_INPUT_BUFFER = BUFx4f_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
export DETAILED_ROUTE_END_ITERATION ?= 64

# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------
# The grid around the image SRAMs is reinforced on the routed database, in
# tracks that signal routing left free.
export PRE_FILLCELL_TCL = flow/emtf_top/grid.tcl

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------
# Repair on the routed database with its extracted parasitics. The setup
# margin covers the gap between the stage's estimate of the changed nets and
# the extraction; the hold margin is small, since every added buffer is a
# net to route again.
export EMTF_ECO_SETUP_MARGIN = 20
export EMTF_ECO_HOLD_MARGIN  = 5

# Flavour swaps (R, L, SL), which keep every wire, come first. The flow's
# view of run 8's routed database equalled sign-off's to 0.1 ps, so small
# margins serve.
export EMTF_ECO_VT_SETUP_MARGIN = 5
export EMTF_ECO_VT_HOLD_MARGIN  = 3

# Supply via stacks removed after the ECO's route where a pad faces a signal
# shape too closely (supply_vias.py): run emtf_top_14's final database had one.
# More than this many stop the stage.
export EMTF_SUPPLY_VIA_LIMIT = 20

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
export SKIP_REPORT_METRICS = 1
