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

![Top at global route: eight tile abstracts in two rows, the image SRAMs at the west end of the spine and the weight SRAM at the east end](runs/emtf_top_layout.png)

The picture is the top of run `emtf_top_2` (commit 3a5a751) at global route,
drawn by `flow/common/picture.py` from its DEF.

## Status

Neither level is signed off. The RTL, the reference model, the Murphi protocol
models and the top-level bench are complete, and every bench run passes. Both
levels have been placed at the specification's clock. The tile has reached GDS
and its hand-off views, but only through a detailed route that was stopped
after three passes with 3,295 router markers left (run `emtf_tile_3`, picture
`runs/emtf_tile.png`), so it is not a sign-off candidate. That route is of the tile RTL before the
clock-gating changes of commits 231e9f5 to bd94d86, and the current tile RTL
has only been placed (+83.4 ps at SS, `runs/power.rst`). The top has reached
global route. Its detailed route, GDS and sign-off run have not been run.
The tile's whole sign-off configuration was run once on the capped route
(`runs/emtf_tile_signoff_1.rst`): 19 checks pass, among them the gate-level
simulations, equivalence, crossings, IR drop and power, and routing, DRC, LVS,
slack (-2.9 ps), slew and the record fail. Open
items stand in `signoff/pending`, each with its figure.

## RTL freeze

The RTL of both levels is frozen at commit 5998d79. Every file under `rtl/`
and `macros/` is as it stands there, line and branch coverage is 100% (1,363
lines and 388 branches), and `make test` runs the coverage check in its
function sign-off runs. Later RTL changes need a reason from a report, a
review or a failing test, named in the commit message.

## Targets

Each figure below names the run and the commit that produced it. Runs are
listed in `runs/README.rst`.

The targets below are the requirements' and the specification's. The power
and IR figures are estimates: they come from synthesized or placed netlists
without a clock tree or extracted parasitics, and the SRAMs have only typical
views.

| Target | Limit | Measured | Run | Commit | Status |
|---|---|---|---|---|---|
| Throughput | 30 core cycles a crossing | 30 | function sign-off run `final` (design, bench, coverage, mutants), `test=workload` | 5998d79 | met |
| Latency after the last hit word | 120 core cycles | 107 | function sign-off run `final`, `test=latency` | 5998d79 | met |
| Tile setup at SS, 0.8316 ns | WNS 0 at sign-off, -42 ps at placement | +57 ps at placement, +2.0 ps at global route, -2.9 ps after a detailed route capped at three passes | `emtf_tile_3` | d7bb708 | open |
| Tile hold at SS and FF | 0 | +5.4 ps after the capped route | `emtf_tile_3` | d7bb708 | met on an unfinished route |
| Top setup at SS | WNS 0 at sign-off, -42 ps at placement | +14.1 ps at placement (`emtf_top_3`); -108.1 ps after the clock tree (`emtf_top_2`) | `emtf_top_3`, `emtf_top_2` | 6b65ce1, 3a5a751 | open |
| Top hold | 0 | -31.4 ps at global route | `emtf_top_2` | 3a5a751 | open |
| Link clock, 601.2 MHz | met at sign-off | not yet measured on a routed top | | | open |
| Tile cells | about 26,000 (ceiling 52,000) | 35,727 at six patterns | `runs/tile_size.rst` | fd022e2 | above the estimate, below the ceiling |
| Top's own cells | about 17,000 (size check 51,000) | 48,101 by the size check, before the replay clock gates | size check run `size` | 2773f0b | above the estimate, size check passes |
| Static IR drop at 1.25 times full load | 3% per rail (tile 0.6%, top 1.8% at full load) | tile 0.21% / 0.24% (VDD / VSS) by sign-off on the capped route; top 2.05% / 2.34% by `scripts/power_checks.py` on the placed top | `emtf_tile_signoff_1`; `scripts/power_checks.py` | d7bb708; 5f7382b | tile met, top share missed |
| Idle standard-cell power | 15% of full load | 16.8% | `runs/power.rst`, run `v3` | bd94d86 (tile), 9415338 (top) | missed |
| Partial-load standard-cell power | 40% of full load | 50.4% | `runs/power.rst`, run `v3` | bd94d86 (tile), 9415338 (top) | missed |
| Flops behind clock gates | at least 92% | 98.8% | `scripts/power_checks.py`, run `dev2` | 5f7382b | met on the netlist |
| SRAM enabled in the idle workload | none | weight SRAM in 2 of 810 cycles | `scripts/power_checks.py`, runs `dev2` and `v3` | 5f7382b, 9415338 | missed |
| SLVT share of cells | at most 35% | 34.1% | `scripts/power_checks.py`, run `dev2` | 5f7382b | met on the netlist |
| Tile floorplan (aspect 1.0 to 1.2, 54%, keep-out, pin sides, M1 to M6) | as specified | 100.5 x 93.4 um die; the floorplan check passes | `emtf_tile_3`; `make test` step `floorplan-tile` | d7bb708; af71bed | met at placement |
| Line and branch coverage | 90% each | 100% of 1,363 lines and 388 branches | function sign-off run `final` | 5998d79 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30 and 20 of 20; tile 28 of 30 and 17 of 20 | runs `final` and `tilemut`, and `make test` at af71bed | 5998d79 | met, with no margin at the top |
| Sign-off | SIGNOFF PASS on each level | tile: 19 checks pass, 7 fail on the capped route; top: not run in full | `emtf_tile_signoff_1` | d7bb708 | open |

The tile is above the 26,000-cell estimate at every pattern count tried
(35,727 at six, 38,347 at eight and 41,825 at ten patterns), and six patterns,
the count nearest the estimate, are used.

## Known weaknesses

The following are known and not yet answered. The replay's clock gates of the last RTL commits were checked by the
bench only: their power saving is estimated, not measured, and their timing
has not been placed.

- The track FIFO is written without a full check and sends no read pointer
  back to the core. It holds at most two crossings because network runs are at
  least 30 core cycles apart, and no assertion guards that margin yet.
- No RTL assertion yet checks that the readback takes priority over the replay
  on an image SRAM read port. The pipeline model checks it, and the bench sees
  it only through the track words.
- The bench's checks on `trk_valid` during a reset, on unknown values and its
  watchdog have not been seen to fail on a faulty design.
- Four drawn mutants survive at the top and five at the tile, among them one
  that holds the tile's candidate send gate open only on `cand_valid`. The
  draw follows the RTL text, so the count can move with any RTL change.
- The ring overflow flag cannot be raised by legal lane traffic, so no run
  shows it set.
- The top's core scan chain holds about 9,800 flops, against about 1,040 in each
  tile chain, so it sets the top's shift time.
- The idle workload's measured window opens while the last weight writes of
  its configuration preamble still reach the weight SRAM.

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
