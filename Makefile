# -----------------------------------------------------------------------------
# Makefile : milo-emtf flow, bench and sign-off targets
# -----------------------------------------------------------------------------
SHELL     := /bin/bash
NUM_CORES ?= 8
FLOW      := build/flow
SIGNOFF   := build/signoff

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 is the one flop without a scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE)' $(ORFS_ARGS)

# A stage runs again when the digest of its inputs changes, not their dates.
# $(1) input files, $(2) settings
define digest
	@mkdir -p $(@D)
	@{ cat $(1) /dev/null; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------
TILE      := $(FLOW)/emtf_tile
TILE_ORFS  = $(ORFS) DESIGN_CONFIG=flow/emtf_tile/config.mk
TILE_RTL   = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/emtf_tile.json"))["files"]))')
TILE_SDC   = $(wildcard constraints/common/*.sdc constraints/emtf_tile/*.sdc)
TILE_FLOORPLAN_TCL = flow/emtf_tile/setup.tcl flow/emtf_tile/floorplan.tcl flow/common/scan_swap.tcl \
                     flow/emtf_tile/keepout.tcl flow/emtf_tile/pdn.tcl
TILE_PLACE_TCL     = flow/emtf_tile/stitch.tcl flow/common/scan_stitch.tcl flow/emtf_tile/pins.tcl \
                     flow/common/checks.tcl
TILE_CTS_TCL       = flow/emtf_tile/clock.tcl
TILE_ROUTE_TCL     = flow/emtf_tile/keepout_check.tcl
TILE_FINAL_TCL     = flow/emtf_tile/keepout_check.tcl

# Each stage is keyed on its own sections of config.mk, so that a routing
# setting does not send the tile back to synthesis.
# $(1) section titles
tile_settings = awk -v titles='$(1)' 'BEGIN { split(titles, t, "|") } \
	previous ~ /^\# -+$$/ && /^\# / { on = 0; for (i in t) if (substr($$0, 3) == t[i]) on = 1 } \
	{ previous = $$0 } on' flow/emtf_tile/config.mk > $@.mk

$(TILE)/keys/synth: FORCE
	@mkdir -p $(@D)
	@$(call tile_settings,Design|Corners and setup|Synthesis)
	$(call digest,$(TILE_RTL) $(TILE_SDC) $@.mk,$(DONT_USE) $(ORFS_ARGS))
$(TILE)/keys/floorplan: $(TILE)/keys/synth FORCE
	@$(call tile_settings,Floorplan)
	$(call digest,$< $@.mk $(TILE_FLOORPLAN_TCL),)
$(TILE)/keys/place: $(TILE)/keys/floorplan FORCE
	@$(call tile_settings,Placement)
	$(call digest,$< $@.mk $(TILE_PLACE_TCL),)
$(TILE)/keys/cts: $(TILE)/keys/place FORCE
	@$(call tile_settings,Clock tree and repair)
	$(call digest,$< $@.mk $(TILE_CTS_TCL),)
$(TILE)/keys/grt: $(TILE)/keys/cts FORCE
	@$(call tile_settings,Global route)
	$(call digest,$< $@.mk,)
$(TILE)/keys/route: $(TILE)/keys/grt FORCE
	@$(call tile_settings,Detailed route)
	$(call digest,$< $@.mk $(TILE_ROUTE_TCL),)
$(TILE)/keys/final: $(TILE)/keys/route FORCE
	@$(call tile_settings,Finish)
	$(call digest,$< $@.mk $(TILE_FINAL_TCL),)

$(TILE)/synth.done: $(TILE)/keys/synth
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@
$(TILE)/floorplan.done: $(TILE)/keys/floorplan $(TILE)/synth.done
	$(TILE_ORFS) do-floorplan
	touch $@
$(TILE)/place.done: $(TILE)/keys/place $(TILE)/floorplan.done
	$(TILE_ORFS) do-place
	touch $@
$(TILE)/cts.done: $(TILE)/keys/cts $(TILE)/place.done
	$(TILE_ORFS) do-cts
	touch $@
$(TILE)/grt.done: $(TILE)/keys/grt $(TILE)/cts.done
	$(TILE_ORFS) do-grt
	touch $@
$(TILE)/route.done: $(TILE)/keys/route $(TILE)/grt.done
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@
$(TILE)/final.done: $(TILE)/keys/final $(TILE)/route.done
	$(TILE_ORFS) do-finish do-gds
	touch $@

# ECO on the routed database, finished as the variant eco. The route runs in
# a session of its own, from the repaired database's guides.
$(TILE)/eco.done: $(TILE)/final.done flow/common/eco.tcl flow/emtf_tile/eco.tcl flow/emtf_tile/eco_route.tcl
	$(TILE_ORFS) run RUN_SCRIPT=flow/emtf_tile/eco.tcl RUN_LOG_NAME_STEM=eco
	$(TILE_ORFS) run RUN_SCRIPT=flow/emtf_tile/eco_route.tcl RUN_LOG_NAME_STEM=eco_route
	cp $(TILE)/results/asap7/emtf_tile/eco/6_1_fill.sdc $(TILE)/results/asap7/emtf_tile/eco/6_final.sdc
	$(TILE_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	touch $@

# Hand-off views, one session per corner
# The flow's run target pipes its log through tee, which hides a failed
# session, so every view is looked for afterwards.
# $(1) stage, $(2) folder
define tile_views
	$(TILE_ORFS) run RUN_SCRIPT=flow/emtf_tile/views.tcl RUN_LOG_NAME_STEM=views_$(1)_slow \
	  CORNERS=slow EMTF_VIEW_MODE=func EMTF_VIEW_STAGE=$(1) EMTF_VIEW_DIR=$(2)
	$(TILE_ORFS) run RUN_SCRIPT=flow/emtf_tile/views.tcl RUN_LOG_NAME_STEM=views_$(1)_typical \
	  CORNERS=typical EMTF_VIEW_MODE=func EMTF_VIEW_STAGE=$(1) EMTF_VIEW_DIR=$(2)
	$(TILE_ORFS) run RUN_SCRIPT=flow/emtf_tile/views.tcl RUN_LOG_NAME_STEM=views_$(1)_fast \
	  CORNERS=fast EMTF_VIEW_MODE=func EMTF_VIEW_STAGE=$(1) EMTF_VIEW_DIR=$(2)
	$(TILE_ORFS) run RUN_SCRIPT=flow/emtf_tile/views.tcl RUN_LOG_NAME_STEM=views_$(1)_shift \
	  CORNERS=slow EMTF_VIEW_MODE=shift EMTF_VIEW_STAGE=$(1) EMTF_VIEW_DIR=$(2)
	@for view in emtf_tile.lef emtf_tile.v emtf_tile_func.sdc emtf_tile_shift.sdc \
	  emtf_tile_slow.lib emtf_tile_typical.lib emtf_tile_fast.lib; do \
	  test -s $(2)/$$view || { echo "missing view $(2)/$$view"; exit 1; }; done
endef
TILE_RESULTS = $(TILE)/results/asap7/emtf_tile/base
TILE_VIEW_FILES = $(foreach corner,slow typical fast,$(TILE)/views/emtf_tile_$(corner).spef) \
                  $(TILE)/views/emtf_tile.gds

$(TILE)/views.done: $(TILE)/final.done flow/emtf_tile/views.tcl
	$(call tile_views,6_final,$(TILE)/views)
	cp $(TILE_RESULTS)/6_final.gds $(TILE)/views/emtf_tile.gds
	cp $(TILE)/views/emtf_tile.lef $(TILE_RESULTS)/emtf_tile.lef
	@for view in $(TILE_VIEW_FILES); do test -s $$view || { echo "missing view $$view"; exit 1; }; done
	touch $@
$(TILE)/views-early.done: $(TILE)/place.done flow/emtf_tile/views.tcl
	$(call tile_views,3_place,$(TILE)/views/early)
	touch $@

# Layout picture for the records
# The keep-out is read from the tile's abstract.
runs/emtf_tile.png: $(TILE)/views.done flow/common/picture.py
	$(PYTHON_EXE) flow/common/picture.py $(TILE_RESULTS)/6_final.gds \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $@ 900 --lef $(TILE)/views/emtf_tile.lef

.PHONY: synth-tile floorplan-tile place-tile cts-tile grt-tile route-tile final-tile eco-tile \
        tile-views tile-views-early tile-picture
synth-tile:       $(TILE)/synth.done
floorplan-tile:   $(TILE)/floorplan.done
place-tile:       $(TILE)/place.done
cts-tile:         $(TILE)/cts.done
grt-tile:         $(TILE)/grt.done
route-tile:       $(TILE)/route.done
final-tile:       $(TILE)/final.done
eco-tile:         $(TILE)/eco.done
tile-views:       $(TILE)/views.done
tile-views-early: $(TILE)/views-early.done
tile-picture:     runs/emtf_tile.png

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
TOP      := $(FLOW)/emtf_top
TOP_ORFS  = $(ORFS) DESIGN_CONFIG=flow/emtf_top/config.mk
TOP_RTL   = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/emtf_top.json"))["files"]))')
TOP_SDC   = $(wildcard constraints/common/*.sdc constraints/emtf_top/*.sdc)
TOP_FLOORPLAN_TCL = flow/emtf_top/setup.tcl flow/emtf_top/floorplan.tcl flow/common/scan_swap.tcl \
                    flow/emtf_top/macros.tcl flow/emtf_top/pdn.tcl
TOP_PLACE_TCL     = flow/emtf_top/stitch.tcl flow/common/scan_stitch.tcl flow/emtf_top/pins.tcl \
                    flow/emtf_top/gates.tcl flow/common/checks.tcl
TOP_CTS_TCL       = flow/emtf_top/clock_pre.tcl flow/emtf_top/clock.tcl flow/emtf_top/model_margins.tcl

# The tile's hand-off views; the early ones serve until the tile is routed.
export EMTF_TILE_VIEWS ?= $(TILE)/views
export EMTF_TILE_LEF   ?= $(EMTF_TILE_VIEWS)/emtf_tile.lef
export EMTF_TILE_GDS   ?= $(TILE)/views/emtf_tile.gds
TOP_TILE_VIEWS = $(EMTF_TILE_LEF) $(EMTF_TILE_VIEWS)/emtf_tile_slow.lib $(EMTF_TILE_VIEWS)/emtf_tile_fast.lib

# Each stage is keyed on its own sections of config.mk, as for the tile.
# $(1) section titles
top_settings = awk -v titles='$(1)' 'BEGIN { split(titles, t, "|") } \
	previous ~ /^\# -+$$/ && /^\# / { on = 0; for (i in t) if (substr($$0, 3) == t[i]) on = 1 } \
	{ previous = $$0 } on' flow/emtf_top/config.mk > $@.mk

$(TOP)/keys/synth: FORCE
	@mkdir -p $(@D)
	@$(call top_settings,Design|Macros|Corners and setup|Synthesis)
	$(call digest,$(TOP_RTL) $(TOP_SDC) $@.mk flow/emtf_top/synth.tcl,$(DONT_USE) $(ORFS_ARGS))
$(TOP)/keys/floorplan: $(TOP)/keys/synth FORCE
	@$(call top_settings,Floorplan)
	$(call digest,$< $@.mk $(TOP_FLOORPLAN_TCL) $(TOP_TILE_VIEWS),)
$(TOP)/keys/place: $(TOP)/keys/floorplan FORCE
	@$(call top_settings,Placement)
	$(call digest,$< $@.mk $(TOP_PLACE_TCL),)
$(TOP)/keys/cts: $(TOP)/keys/place FORCE
	@$(call top_settings,Clock tree and repair)
	$(call digest,$< $@.mk $(TOP_CTS_TCL),)
$(TOP)/keys/grt: $(TOP)/keys/cts FORCE
	@$(call top_settings,Global route)
	$(call digest,$< $@.mk flow/emtf_top/grt_repair.tcl,)
$(TOP)/keys/route: $(TOP)/keys/grt FORCE
	@$(call top_settings,Detailed route)
	$(call digest,$< $@.mk,)
$(TOP)/keys/final: $(TOP)/keys/route FORCE
	@$(call top_settings,Finish)
	$(call digest,$< $@.mk flow/emtf_top/grid.tcl $(EMTF_TILE_GDS),)

$(TOP)/synth.done: $(TOP)/keys/synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@
$(TOP)/floorplan.done: $(TOP)/keys/floorplan $(TOP)/synth.done
	$(TOP_ORFS) do-floorplan
	touch $@
$(TOP)/place.done: $(TOP)/keys/place $(TOP)/floorplan.done
	$(TOP_ORFS) do-place
	touch $@
$(TOP)/cts.done: $(TOP)/keys/cts $(TOP)/place.done
	$(TOP_ORFS) do-cts
	touch $@
$(TOP)/grt.done: $(TOP)/keys/grt $(TOP)/cts.done
	$(TOP_ORFS) do-grt
	touch $@
$(TOP)/route.done: $(TOP)/keys/route $(TOP)/grt.done
	$(TOP_ORFS) do-5_2_route
	touch $@

# Fill takes the grid reinforcement first, so it is redone with the grid step.
$(TOP)/final.done: $(TOP)/keys/final $(TOP)/route.done
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	touch $@

# ECO on the routed database, finished as the variant eco
# The route runs in a session of its own, from the repaired database's guides,
# and its database is kept, so that the steps after it can run again alone.
# Supply via stacks that face a signal shape too closely are then removed, and
# flavour swaps on the extracted wires follow in a session of their own.
$(TOP)/keys/eco_route: $(TOP)/keys/final FORCE
	@$(call top_settings,ECO)
	$(call digest,$< $@.mk flow/common/eco.tcl flow/emtf_top/eco.tcl flow/emtf_top/eco_route.tcl \
	  flow/emtf_top/grid.tcl,)
$(TOP)/eco_route.done: $(TOP)/keys/eco_route $(TOP)/final.done
	$(TOP_ORFS) run RUN_SCRIPT=flow/emtf_top/eco.tcl RUN_LOG_NAME_STEM=eco
	$(TOP_ORFS) run RUN_SCRIPT=flow/emtf_top/eco_route.tcl RUN_LOG_NAME_STEM=eco_route
	cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_route.odb
	touch $@
$(TOP)/keys/eco: $(TOP)/keys/eco_route FORCE
	$(call digest,$< flow/emtf_top/supply_vias.py flow/emtf_top/eco_extract.tcl flow/emtf_top/eco_swap.tcl,)
$(TOP)/eco.done: $(TOP)/keys/eco $(TOP)/eco_route.done
	cp $(TOP_RESULTS)/6_1_route.odb $(TOP_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/emtf_top/supply_vias.py RUN_LOG_NAME_STEM=eco_vias
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/emtf_top/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/emtf_top/eco_swap.tcl RUN_LOG_NAME_STEM=eco_swap
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	touch $@

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top final-top eco-top
synth-top:     $(TOP)/synth.done
floorplan-top: $(TOP)/floorplan.done
place-top:     $(TOP)/place.done
cts-top:       $(TOP)/cts.done
grt-top:       $(TOP)/grt.done
route-top:     $(TOP)/route.done
final-top:     $(TOP)/final.done
eco-top:       $(TOP)/eco.done

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# The top's GDS already holds the tile's, merged at its finish stage. Its
# netlist, SPEF and SDC come from the ECO's final database, one session a mode.
TOP_RESULTS = $(TOP)/results/asap7/emtf_top/eco
TOP_VIEW_FILES = $(TOP)/views/emtf_top.gds $(TOP)/views/emtf_top.v \
                 $(TOP)/views/emtf_top_func.sdc $(TOP)/views/emtf_top_shift.sdc \
                 $(foreach corner,slow typical fast,$(TOP)/views/emtf_top_$(corner).spef)

$(TOP)/views.done: $(TOP)/eco.done flow/emtf_top/views.tcl
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/emtf_top/views.tcl RUN_LOG_NAME_STEM=views_func \
	  CORNERS=slow EMTF_VIEW_MODE=func EMTF_VIEW_STAGE=6_final EMTF_VIEW_DIR=$(TOP)/views
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/emtf_top/views.tcl RUN_LOG_NAME_STEM=views_shift \
	  CORNERS=slow EMTF_VIEW_MODE=shift EMTF_VIEW_STAGE=6_final EMTF_VIEW_DIR=$(TOP)/views
	cp $(TOP_RESULTS)/6_final.gds $(TOP)/views/emtf_top.gds
	@for view in $(TOP_VIEW_FILES); do test -s $$view || { echo "missing view $$view"; exit 1; }; done
	touch $@

# Tile timing model against the tile's own timing of its final layout
$(TILE)/views/compare.txt: $(TILE)/views.done scripts/compare_views.py
	python3 scripts/compare_views.py --out $(TILE)/views/compare --views $(TILE)/views > $@.new
	mv $@.new $@

# Layout picture of the top, with the tiles, SRAMs and keep-outs outlined
runs/emtf_top_layout.png: $(TOP)/eco.done $(TILE)/views.done flow/common/picture.py
	$(PYTHON_EXE) flow/common/picture.py $(TOP_RESULTS)/6_final.gds \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $@ 900 --lef $(EMTF_TILE_LEF) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

.PHONY: views top-views compare-views top-picture
views:         tile-views top-views compare-views
top-views:     $(TOP)/views.done
compare-views: $(TILE)/views/compare.txt
top-picture:   runs/emtf_top_layout.png

# -----------------------------------------------------------------------------
# Model, bench and checks
# -----------------------------------------------------------------------------
.PHONY: model bench bench-faults test ci checks signoff
model:
	$(MAKE) -C model/murphi

bench:
	signoff run signoff/emtf_top.toml --only design,bench --out $(SIGNOFF)/emtf_top.bench

# Planted faults in a copy of the RTL, each of which the bench must catch
bench-faults:
	python3 scripts/bench_faults.py --out build/bench_faults -j 2

# Landing checks up to placement, with mutants since the bench passes.
TEST_MUTANTS ?= yes
test:
	TEST_MUTANTS=$(TEST_MUTANTS) NUM_CORES=$(NUM_CORES) bash scripts/test.sh

ci:
	bash .ci/run

# The project's own checks on the sign-off runs' netlists and parasitics,
# for one level (CHECKS_LEVEL=tile or top) or both
CHECKS_LEVEL ?= both
checks:
	bash scripts/checks.sh $(CHECKS_LEVEL)

# Every level rebuilt to GDS and signed off, then the project's own checks.
# A failing level does not stop the rest, so that one run shows every miss.
# The tile's sign-off and checks run beside the top's flow, and the top's
# sign-off waits for them. From an empty build folder they end during the
# top's placement (at fdf0c34: during its global placement), ahead of its
# detailed route, which peaks at about 24 GB; when the top resumes at its ECO
# stage they run beside that stage's route.
signoff:
	$(MAKE) final-tile tile-views
	@mkdir -p $(SIGNOFF)
	status=0; \
	( tile_status=0; \
	  signoff run signoff/emtf_tile.toml || tile_status=1; \
	  bash scripts/checks.sh tile || tile_status=1; \
	  exit $$tile_status ) > $(SIGNOFF)/tile.log 2>&1 & \
	tile=$$!; \
	$(MAKE) eco-top views || status=1; \
	wait $$tile || status=1; \
	cat $(SIGNOFF)/tile.log; \
	signoff run signoff/emtf_top.toml || status=1; \
	bash scripts/checks.sh top || status=1; \
	exit $$status
