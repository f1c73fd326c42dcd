# milo-emtf

milo-emtf is a Level-1 endcap muon track finder for one 60-degree sector,
implemented in ASAP7 at 1.2024 GHz. Hits from four muon stations arrive on four
64-bit link lanes at 601.2 MHz and are held in four hit-image SRAMs. In the next
bunch crossing they are replayed to eight hardened track-finding tiles
(`emtf_tile`, instances `u_tile_0` to `u_tile_7`), which sweep the sector one
zone-bitmap row per core cycle and match a bank of patterns at every key strip.
The top (`emtf_top`) cancels ghosts across tiles, keeps the best three tracks,
reads their hits back, assigns transverse momentum with an INT8 network whose
weights sit in a 256 x 32 SRAM, and sends the tracks out on the link clock.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the design review table is `doc/design_review.rst` and the
notes for chip integration are in `doc/integration.rst`.

LAYOUT_PICTURE

## Status

STATUS_TEXT

## Targets

Each figure below names the run and the commit that produced it. Runs are
listed in `runs/README.rst`.

TARGETS_TABLE

## Repository

| Folder          | Contents                                                       |
|-----------------|----------------------------------------------------------------|
| `rtl/`          | SystemVerilog of both levels, one module per file              |
| `macros/`       | simulation models of the SRAM macros, from their Liberty views |
| `model/`        | reference model in Python and the Murphi protocol models       |
| `tb/`           | top-level testbench                                            |
| `tests/cases/`  | bench cases written by `model/gen_cases.py`, and bad inputs of the checks |
| `constraints/`  | SDC by mode, clock and interface, for each level               |
| `flow/`         | the project's Tcl for each ORFS stage, per level               |
| `designs/`      | design description of each level for sign-off                  |
| `signoff/`      | sign-off configurations, the specification's limits and the open items |
| `scripts/`      | the project's own checks                                       |
| `runs/`         | table and records of the flow runs, layout pictures            |
| `doc/`          | specification, interface, design review and integration notes  |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and rumur for the protocol models.

## Commands

| Command          | What it does                                                          |
|------------------|-----------------------------------------------------------------------|
| `make test`      | the test command: bench and sign-off checks of the sources, tile flow to placement, early sign-off of both levels, floorplan and scan checks |
| `make model`     | the Murphi protocol models (outside CI)                               |
| `make bench`     | the top-level bench under `signoff`                                   |
| `make final-tile`| the tile from synthesis to GDS                                        |
| `make signoff`   | both levels from a clean checkout to GDS, the sign-off runs and the project's own checks (hours) |

`.ci/run` installs what the checks use and calls `make test`.
