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

$(TILE)/keys/synth: FORCE
	$(call digest,$(TILE_RTL) $(TILE_SDC) flow/emtf_tile/config.mk,$(DONT_USE) $(ORFS_ARGS))
$(TILE)/keys/floorplan: $(TILE)/keys/synth FORCE
	$(call digest,$< $(TILE_FLOORPLAN_TCL),)
$(TILE)/keys/place: $(TILE)/keys/floorplan FORCE
	$(call digest,$< $(TILE_PLACE_TCL),)
$(TILE)/keys/cts: $(TILE)/keys/place FORCE
	$(call digest,$< $(TILE_CTS_TCL),)
$(TILE)/keys/route: $(TILE)/keys/cts FORCE
	$(call digest,$<,)
$(TILE)/keys/final: $(TILE)/keys/route FORCE
	$(call digest,$<,)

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
$(TILE)/route.done: $(TILE)/keys/route $(TILE)/cts.done
	$(TILE_ORFS) do-grt do-route
	touch $@
$(TILE)/final.done: $(TILE)/keys/final $(TILE)/route.done
	$(TILE_ORFS) do-finish
	touch $@

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile final-tile
synth-tile:     $(TILE)/synth.done
floorplan-tile: $(TILE)/floorplan.done
place-tile:     $(TILE)/place.done
cts-tile:       $(TILE)/cts.done
route-tile:     $(TILE)/route.done
final-tile:     $(TILE)/final.done

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
TOP      := $(FLOW)/emtf_top
TOP_ORFS  = $(ORFS) DESIGN_CONFIG=flow/emtf_top/config.mk

.PHONY: synth-top place-top
synth-top:
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
place-top: synth-top
	$(TOP_ORFS) do-floorplan do-place

# -----------------------------------------------------------------------------
# Model, bench and checks
# -----------------------------------------------------------------------------
.PHONY: model bench ci signoff
model:
	$(MAKE) -C model/murphi

bench:
	signoff run signoff/emtf_top.toml --only design,bench --out $(SIGNOFF)/emtf_top.bench

ci:
	bash .ci/run

signoff: final-tile
	signoff run signoff/emtf_tile.toml
