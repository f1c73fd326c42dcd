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

![Top of run emtf_top_5: eight tiles in two rows and the spine between them, metal M1 to M7](runs/emtf_top_layout.png)

The picture is the GDS of the top of run `emtf_top_5` (commit 62ce53c),
after a detailed route capped at one pass, drawn by `flow/common/picture.py`.

## Status

The tile is signed off. Run `emtf_tile_4` took the frozen RTL through a full
detailed route with no router marker to GDS and its hand-off views, and the
whole sign-off configuration of the tile gives SIGNOFF PASS on it (27 checks,
`runs/emtf_tile_4.rst`, picture `runs/emtf_tile.png`). The project's own
checks pass on the tile's final layout (`runs/checks.rst`).

The top is not signed off. Run `emtf_top_5` took it to GDS at full size with
a clock tree built without timing repair and a detailed route capped at one
pass (23,225 router markers), because repair after the tree looped on a scan
hop that misses setup and hold together (170 to 280 ps of skew between gated
and ungated branches, `runs/emtf_top_4.rst`). The whole sign-off run on it
gives SIGNOFF FAIL: 16 checks pass, among them the bench, equivalence,
coverage, mutants, grid and macros, and slack (-265 ps setup, -166 ps hold),
routing, DRC, LVS, electrical, clocks, the gate-level runs of the final
netlist and the RTL check fail or stay open (`runs/emtf_top_5.rst`). The
gate-level and RTL failures of the final top netlist are not explained yet.
The project's own checks pass the top's scan shift and reset simulation and
fail its flat timing. The partial-load power ratio is missed on synthesized
netlists (`runs/power.rst`). Every open item stands in `signoff/pending`.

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
figures come from synthesized netlists without a clock tree or extracted
parasitics, and the SRAMs have only typical views. The final top netlist's
workload run fails, so no power figure of a final layout exists yet.

| Target | Limit | Measured | Run | Commit | Status |
|---|---|---|---|---|---|
| Throughput | 30 core cycles a crossing | 30 | function sign-off run `final` (design, bench, coverage, mutants), `test=workload` | 5998d79 | met |
| Latency after the last hit word | 120 core cycles | 107 | function sign-off run `final`, `test=latency` | 5998d79 | met |
| Tile setup at SS, 0.8316 ns | WNS 0 at sign-off, -42 ps at placement | +19.8 ps at sign-off | `emtf_tile_4`, sign-off run `tile.full2` | bfce430 (layout), 7422a1d (sign-off) | met |
| Tile hold at SS and FF | 0 | +4.9 ps at sign-off | same | same | met |
| Top setup at SS | WNS 0 at sign-off, -42 ps at placement | +14.1 ps at placement (`emtf_top_3`); -265.0 ps at sign-off, 474 endpoints, tree without repair (`emtf_top_5`) | `emtf_top_3`, `emtf_top_5` run `top.full` | 6b65ce1, 62ce53c | missed |
| Top hold | 0 | -165.6 ps at sign-off (SS), 2,355 to 3,931 endpoints by corner | `emtf_top_5` run `top.full` | 62ce53c | missed |
| Link clock, 601.2 MHz | met at sign-off | setup met; skew 152 ps at SS in flat timing | `emtf_top_5` run `top.full`, `scripts/checks.sh top` | 62ce53c | setup met, hold open |
| Tile cells | about 26,000 (ceiling 52,000) | 35,727 at six patterns (`runs/tile_size.rst`); 35,794 synthesized in the signed-off run | `runs/tile_size.rst`; `emtf_tile_4` run `tile.full2` | fd022e2; bfce430 | above the estimate, below the ceiling |
| Top's own cells | about 17,000 (size check 51,000) | 48,173 synthesized; the size check passes | `emtf_top_5` run `top.full` | 62ce53c | above the estimate, size check passes |
| Static IR drop at 1.25 times full load | 3% per rail (tile 0.6%, top 1.8% at full load) | tile 0.28% / 0.27% (VDD / VSS) by sign-off on the routed tile; top 2.06% / 2.38% at full load by `scripts/checks.sh top` on the final top, with activity from a final netlist that fails the bench | `emtf_tile_4` run `tile.full2`; `emtf_top_5`, `runs/checks.rst` | 7422a1d; 62ce53c | tile met, top share missed |
| Idle standard-cell power | 15% of full load | 7.7% on synthesized netlists | `runs/power.rst`, run `v4` | 5998d79 | met on the netlists |
| Partial-load standard-cell power | 40% of full load | 45.3% on synthesized netlists | `runs/power.rst`, run `v4` | 5998d79 | missed |
| Flops behind clock gates | at least 92% | 99.1%, one root gate per tile | `runs/power.rst`, run `v4` | 5998d79 | met on the netlists |
| SRAM enabled in the idle workload | none | none in 780 cycles of the idle window | `runs/power.rst`, run `v4` | 5998d79 | met on the netlists |
| SLVT share of cells | at most 35% | 32.0% | `runs/power.rst`, run `v4` | 5998d79 | met on the netlists |
| Tile floorplan (aspect 1.0 to 1.2, 54%, keep-out, pin sides, M1 to M6) | as specified | 100.5 x 93.7 um die, 53.9% at the start and 59.0% routed; the floorplan check passes | `emtf_tile_4`; `runs/checks.rst` | bfce430 | met |
| Line and branch coverage | 90% each | 100% of 1,363 lines and 388 branches | function sign-off run `final` | 5998d79 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30 and 20 of 20; tile 28 of 30 and 17 of 20 | runs `final` and `tilemut`, and `make test` at af71bed | 5998d79 | met, with no margin at the top |
| Sign-off | SIGNOFF PASS on each level | tile: SIGNOFF PASS, 27 checks; top: SIGNOFF FAIL, 16 checks pass | `emtf_tile_4` run `tile.full2`; `emtf_top_5` run `top.full` | 7422a1d; 62ce53c | tile met, top missed |

The tile is above the 26,000-cell estimate at every pattern count tried
(35,727 at six, 38,347 at eight and 41,825 at ten patterns), and six patterns,
the count nearest the estimate, are used.

## Known weaknesses

The following are known and not yet answered.

- The top's clock tree clocks flops behind unit gates 170 to 280 ps away from
  ungated ones, so hold repair at the top cannot converge. The tree builder
  balances neither way across the unit gates (`runs/emtf_top_4.rst`).
- The final top netlist fails the bench without delays and the RTL check,
  while the synthesized netlist passes both and the two netlists are
  equivalent with `scan_en` at 0. The cause has not been found.
- The top's far tiles send their candidates to the centre of the spine in one
  cycle, and the replay's broadcast and key-table paths are long. These are
  RTL causes of the top's setup misses, left for a change after the freeze.
- The partial-load ratio needs about 3.2 mW less. Opening a tile's root gate
  on zone-end and sweep-start tokens only where the tile needs them is
  estimated at 3.6 mW (`runs/power.rst`).
- The ECO stage of the tile has not yet written a routed result
  (`runs/emtf_tile_4.rst`).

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
| `make bench-faults` | planted faults in a copy of the RTL, each of which the bench's checks must catch (about 4 minutes) |
| `make views`     | the hand-off views of both levels from their final databases          |
| `make final-tile`| the tile from synthesis to GDS                                        |
| `make signoff`   | both levels from a clean checkout to GDS, the sign-off runs and the project's own checks (hours) |

`.ci/run` installs what the checks use and calls `make test`.
