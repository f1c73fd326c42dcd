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

![Top of run emtf_top_10: eight tiles in two rows and the spine between them, cell density shaded, SRAMs and keep-outs outlined](runs/emtf_top_layout.png)

The picture is the GDS of the top of run `emtf_top_10` after its ECO stage
(commit 7d15a8b, ECO stage at 133176a), drawn by `flow/common/picture.py` as
cell density with faint routing, with the tile's keep-out from its abstract.

## Status

The design is not signed off and not released. Its best state is the
following.

- Both levels give SIGNOFF PASS on their final layouts from whole runs of
  their sign-off configurations: the tile on run `emtf_tile_4` (run
  `tile.s7`, commit e1ab156, 27 checks) and the top on run `emtf_top_10`
  (run `emtf_top`, commit f1de6af, 29 checks: setup +5.4 ps at SS, hold
  +3.2 ps at FF, clock slew 53.2 ps at TT, DRC and LVS clean, static drop
  1.14% / 1.58% against 1.8%, mutants 26 of 30 and 20 of 20). The project's
  own checks pass on that pair (scan shift through 51 chains, four-state
  reset, utilization, flat timing of both levels at +5 ps setup and +3 ps
  hold, idle power, gating, threshold mix and IR), except the partial-load
  power ratio, 58.0% against 40% (`runs/emtf_top_10.rst` section 7). That
  pair was not built by one `make signoff`: the top's synthesis to placement
  came from run 8's build, whose stage keys are equal, and its stages ran on
  four and twelve threads.
- `make signoff NUM_CORES=12` in a fresh clone of commit 53cacf7 (release
  run `release_1`, `runs/release_1.rst`) rebuilt both levels from RTL to
  GDS, the top's ECO stage included, and built the hand-off views. It gives
  SIGNOFF PASS at both levels, the tile with 28 checks (setup +10.6 ps, hold
  +0.9 ps) and the top with 30 checks (setup +11.1 ps, hold +3.1 ps), and
  `signoff run --release` gives SIGNOFF PASS at both levels too. The tile's own checks pass, but
  the top's flat timing across both levels fails on that pair (setup
  -18.0 ps into the tiles' pin gates, hold -9.6 ps at SS and -7.5 ps at FF
  from the tiles' `cand_` outputs), which sign-off, timing the tile by its
  Liberty model, does not see, and its partial-load ratio is 58.1% (idle
  11.7%). The top's other own checks pass. The rebuilt tile has less margin than run
  `emtf_tile_4`, and its model gives the earliest clock-to-output of `cand_`
  24.8 ps later than its layout (the view comparison fails, as before).
- Validation run `emtf_top_11` (`runs/emtf_top_11.rst`) took the flow of
  commit d8e2d63 from the top's floorplan to sign-off, with release run
  1's tile and new tile views. The tile's timing model now gives each output
  an earliest clock-to-output arc that follows the layout, so the view
  comparison passes at SS and FF (where it failed by 24.8 ps), and it states
  a 150 ps input transition limit; the top's repair keeps margins at the
  model and may use the kit's hold buffers. On run 11 the own flat timing
  of both levels passes (setup +11.0 ps, hold +1 ps at FF) and hold repair
  after the tree inserted 1,100 buffers (goal under 2,000), but sign-off
  fails electrical (three halo bits into `u_tile_4` at up to 186.6 ps
  against the 150 ps limit) and clocks (one synchronizer flop at 71.8 ps
  of clock slew at TT against 60 ps).
- Validation run `emtf_top_12` (`runs/emtf_top_12.rst`) took the flow of
  commit e4fb3a7 from the clock tree to sign-off on run 11's placement and
  tile. The clock stage moves a flop far from its leaf to a nearer leaf,
  global route buffers every tile input driven from more than 60 um beside
  its pin, and the setup margin at the tiles' model is 25 ps. Both of run
  11's misses are mended: sign-off's electrical and clock checks pass
  (clock slew 45.2 ps at TT), the ECO stage needed 33 flavour swaps and no
  second route, setup is +9.4 ps at sign-off and +6 ps in the own flat
  timing, which passes in every mode and corner (hold +1 ps at FF). Sign-off
  still fails two checks: hold by 0.05 ps at SS on one scan input path,
  where the flow read +3.3 ps because it counts the port budgets from a
  different register than sign-off (39fbe71 now keeps 10 ps of hold inside
  the port budgets in the flow, not yet through a layout), and routing, on
  one Corner Spacing marker that the router's own count at the end of
  detailed route did not hold. Run 12 is not one `make signoff`.

Two project scripts have failed on a release run, and their rows stand in
`signoff/pending`: the partial-load power ratio and flat timing, which
passes on runs 11 and 12. Run 12's two sign-off misses stand there too
(`port_hold_reference`, `router_count_marker`). For the
partial-load ratio three changes were made (the tile's pin and stage gating,
the top's replay gates and the root gates' token rule, `runs/power.rst`),
and the levers found add to about 46.5% (`runs/power_ratio.rst`). Two goals
of the top's clock tree, which no script checks, were missed in the release
run: 4,293 hold buffers after the tree (goal under 2,000) and a 59.8 ps span
between gated and ungated `core_clk` flops (goal 50 ps). Runs 11 and 12 meet the
first (1,100 and 1,098) and miss the second by 2.2 ps (52.2 ps).

## RTL freeze

The RTL of both levels was frozen at commit 5998d79. The tile's RTL files
are unchanged since. The top's RTL changed after the freeze for timing, power
and a reset defect, each change with its report named in its commit message:
gate enables registered a cycle ahead (22886ba), the key table behind one
gate level (6229b70), a candidate register per tile (eb02d60), the spine
buses copied per row of tiles (226e98e), the root gates' token rule (848928a,
0c859ab), the output gate's reset term (49c821a) and the top's scan chain
count (a0e57eb). Line and branch coverage stays at 100% and `make test` runs
the coverage check in its function sign-off runs.

## Targets

Each figure below names the run and the commit that produced it. Runs are
listed in `runs/README.rst`.

The targets below are the requirements' and the specification's. The power
figures come from the own checks on run 10's final layout with the
parasitics of its sign-off extraction (`runs/emtf_top_10.rst` section 7), and
the SRAMs have only typical views, so they are estimates.

| Target | Limit | Measured | Run | Commit | Status |
|---|---|---|---|---|---|
| Throughput | 30 core cycles a crossing | 30 | function sign-off run `fn2` (design, bench, coverage), `test=workload` | 7703508 | met |
| Latency after the last hit word | 120 core cycles | 107 (budget 117) | function sign-off run `fn2`, `test=latency` | 7703508 | met |
| Tile setup at SS, 0.8316 ns | WNS 0 at sign-off, -42 ps at placement | +19.8 ps at sign-off | `emtf_tile_4`, sign-off run `tile.s5` | bfce430 (layout), 7703508 (sign-off) | met |
| Tile hold at SS and FF | 0 | +4.9 ps at sign-off | same | same | met |
| Top setup at SS | WNS 0 at sign-off, within about 5% at placement | +5.4 ps at sign-off after the ECO's 16 flavour swaps; -9.4 ps on 2 endpoints (`u_cand_merge`) on the routed database before it; -2.9 ps after repair at global route | `emtf_top_10` sign-off runs `emtf_top` (whole), `top.b12` | f1de6af (sign-off), 7d15a8b (layout), 133176a (ECO stage) | met |
| Top hold | 0 | +3.2 ps at FF at sign-off after the ECO; -1.6 ps before it; 4,357 hold buffers after the tree (goal under 2,000; run 9: 4,688). Run 11 with the kit's hold buffers: 1,100 after the tree, +0.8 ps at FF at sign-off. Run 12: 1,098 after the tree; -0.05 ps at SS at sign-off on one scan input port path (+1 ps at FF in flat timing) | `emtf_top_10` runs `emtf_top`, `top.b12`; `emtf_top_11`; `emtf_top_12` | f1de6af, 7d15a8b, 133176a; d8e2d63; e4fb3a7 | met on run 10; buffer goal met on runs 11 and 12; missed by 0.05 ps on run 12 |
| Link clock, 601.2 MHz | met at sign-off | setup and port register skew pass (23.0 ps against 83.2 ps), clock slew 53.2 ps at TT against 60 ps; run 9 read 80.6 ps of clock slew on 17 pins | `emtf_top_10` run `emtf_top`; `emtf_top_9` run `top.b11` | f1de6af; a3f2a4c | met |
| Tile cells | 36,000 planned (size check 54,000) | 35,794 synthesized in the signed-off run | `emtf_tile_4` run `tile.s5` | bfce430 | met |
| Die-area goals | tile 9,500 um2, top 120,000 um2 | tile 9,420.3 um2 (100.548 x 93.690 um); top 118,308 um2 (452.196 x 261.630 um) | `emtf_tile_4` run `tile.s5`; `emtf_top_7` | 7703508; f42c8df | met |
| Top clock tree | gated and ungated `core_clk` sinks within 50 ps at SS | medians 513.3 and 510.3 ps; gated 499.7 to 559.5 ps, ungated 501.4 to 519.4 ps, tiles 508.4 to 560.4 ps (placement parasitics); run 7 spread its gated flops over 444.5 to 553.6 ps; runs 11 and 12: gated 492.7 to 544.9 ps, ungated 495.1 to 513.0 ps | `emtf_top_10` clock stage; `emtf_top_11`, `emtf_top_12` | 7d15a8b; d8e2d63, e4fb3a7 | met by median, not by range (52.2 ps on runs 11 and 12) |
| Scan chains | balanced, every chain shifted | 40 tile chains of 1,034 or 1,035, 10 top core chains of 1,030 or 1,031, one link chain of 984; the shift simulation passes through all 51 chains (52,680 scan flops, 11,432 shift cycles) | `emtf_top_10`, own checks (`runs/emtf_top_10.rst` section 7) | 7d15a8b, 133176a (ECO stage); f1de6af (scripts) | met on run 10's final netlist |
| Top's own cells | 48,000 planned (size check 72,000) | 52,633 synthesized, tiles and SRAMs counted as one cell each | `emtf_top_10`, sign-off run `emtf_top` | f1de6af | within the size check |
| Static IR drop at 1.25 times full load | 3% per rail (tile 0.6%, top 1.8% at full load) | tile 0.27% / 0.27%; top 1.14% / 1.58% (VDD / VSS) at full load by sign-off with the SRAMs' Liberty power on run 10's routed database, with the grid reinforced ahead of fill (run 9: 1.11% / 1.57%, run 7: 2.11% / 2.52%); 1.19% / 1.12% for both levels at 1.25 times full load with the requirements' SRAM power by the own checks on run 10's final layout (run 7: 1.85% / 1.74%) | `emtf_tile_4` run `tile.s5`; `emtf_top_10` run `top.b12`; own checks of run 10 | 7703508; 7d15a8b; f1de6af (scripts) | met |
| Idle standard-cell power | 15% of full load | 11.3% (6.82 of 60.24 mW at TT); run 7: 10.3% | `emtf_top_10`, own checks | 7d15a8b, 133176a (ECO stage); f1de6af (scripts) | met on run 10's final layout |
| Partial-load standard-cell power | 40% of full load | 58.0% (34.95 of 60.24 mW at TT); run 7: 57.7% | same | same | missed |
| Flops behind clock gates | at least 92% | 99.0% of all flops, one root gate per tile | same | same | met |
| SRAM enabled in the idle workload | none | none in 780 cycles of the idle window | same | same | met on run 10's final layout |
| SLVT share of cells | at most 35% | 24.6% (89,010 of 362,513); run 7: 24.8% | same | same | met on run 10's final layout |
| Tile floorplan (aspect 1.0 to 1.2, 54%, keep-out, pin sides, M1 to M6) | as specified | 100.5 x 93.7 um die, 53.9% at the start and 59.0% routed; the floorplan check passes | `emtf_tile_4`; `runs/checks.rst` | bfce430 | met |
| Line and branch coverage | 90% each | 100% of lines and branches | function sign-off run `fn2` | 7703508 | met |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 30 of 30 and 18 of 20; top 26 of 30 and 20 of 20 (also in the top's whole sign-off run at f1de6af); the top's four survivors and the tile's survivor 101 are shown without effect by reading (`tb/README.rst` section 5), the tile's 97 is open | draws at c30e555 (`tb/README.rst`); run `emtf_top` | c30e555; f1de6af | met, with no margin at the top |
| Sign-off | SIGNOFF PASS on each level, and the own checks passing, from one clean-checkout `make signoff` | tile: SIGNOFF PASS, 27 checks; top: SIGNOFF PASS, 29 checks, on run 10's ECO database, not from one `make signoff`. Release run `release_1`: SIGNOFF PASS at both levels (28 and 30 checks, `--release` too), own flat timing fails (-18.0 ps setup, -9.6 ps hold). Run 11 (flow of d8e2d63, release run 1's tile): own flat timing passes, sign-off fails electrical (3 tile input edges over the model's 150 ps limit) and clocks (one pin at 71.8 ps). Run 12 (flow of e4fb3a7, same tile): own flat timing passes, electrical and clocks pass, sign-off fails slack (hold -0.05 ps on one scan input) and routing (one router marker) | `emtf_tile_4` run `tile.s7`; `emtf_top_10` run `emtf_top`; `release_1`; `emtf_top_11`; `emtf_top_12` | e1ab156; f1de6af; 53cacf7; d8e2d63; e4fb3a7 | sign-off met on each level; not signed off |

The tile is above the 26,000-cell estimate at every pattern count tried
(35,727 at six, 38,347 at eight and 41,825 at ten patterns), and six patterns,
the count nearest the estimate, are used.

## Known weaknesses

The following are known and not yet answered.

- Global route reads setup better than the routed database (run 9: +14.5
  against -10.2 ps, run 10: -2.9 against -9.4 ps), so the routed top misses
  by about 10 ps and relies on the ECO's flavour swaps, which left +5.4 ps of
  setup and +3.2 ps of hold in run 10. The top signs off with that margin
  only.
- The top's ECO routes the whole top again from its guides (1 h 44 min on
  eleven threads in run 7e) when it adds or moves a cell, because routes
  around the old wires stopped on DRT-1231 at untouched scan pins. Flavour
  swaps (R, L, SL), which keep every wire, now come first and also follow
  the ECO's route; they cannot mend slew or load misses.
- Flat timing of run 8's routed netlists showed the same two misses as
  sign-off and nothing else; it was not run on run 9. The hold miss into `u_tile_0` of run 7e (7.2 ps
  at FF), which the tile's timing model hid, is gone.
- The end tiles (`u_tile_0` and `u_tile_7` the most) are clocked up to 60 ps
  after the target in run 8, because even the clock port's own net reaches
  their root gates about 190 ps after the port (spec section 2.4). Hold repair
  after the tree needed 4,688 buffers in run 9, 4,357 in run 10 and 4,293 in
  release run 1, most of them on the lane inputs, with the kit's hold
  buffers left out and a 15 ps margin. With `HB3xp67` and `HB4xp67` allowed
  and a 6 ps margin (9995749) run 11 needed 1,100, and its routed top still
  signs off on hold (+0.8 ps at FF), but that margin is small. In runs 9
  and 10 the repair also spent buffers on one endpoint whose slack did not
  move, for a reason not found; run 11's progress table was not read for
  it.
- The pin script gives a region to the ports of the last top core chain
  (49) and the link chain (50) only, so the ports of top core chains 40 to
  48, added when the top's flops were split into ten chains, lie where the
  pin placer put them (`doc/integration.rst` section 3.2).
- Sign-off takes the SRAMs' power from their typical Liberty views (7.5 mW
  for an image SRAM), three times the requirements' 2.5 mW for IR analysis.
  The grid reinforcement of the ECO meets the top's share with that power.
- The partial-load ratio is 58.0% against 40% (run 10). The top's network and clock
  trunk draw the same power in every workload and the tiles' root gates stay
  open for their 13-cycle drain, and the levers found add to about 46.5%
  (`runs/power_ratio.rst`). The 240 key-table entry gates now sit at the
  clock root.
- The final tile needs no ECO. The tile's ECO stage is tested on a
  deliberate hold miss (74 cells, run `emtf_tile_eco_3`): split as the
  top's, it routed the whole tile from its guides with no marker in 1 h 41
  min on four threads, and sign-off's slack, electrical, routing and clocks
  pass on the result (+14.8 ps setup, +8.7 ps hold). DRC, LVS, IR and the
  logic checks were not run on it (`runs/emtf_tile_eco.rst`).
- The tile's timing model takes every input arc at a 0 ps edge. Since
  2fe3cf3 it states a 150 ps input transition limit. Since 3f6dccf global
  route buffers each tile input driven from more than 60 um beside its pin,
  because the routed edges of such inputs came out up to 92 ps above global
  route's estimate on run 11, and since e4fb3a7 the top's repair keeps
  25 ps of setup margin at the tiles' clock pins (60 ps before), which
  covers a 65 ps edge at about 0.385 ps of delay a ps. That rate rests on
  one path of release run 1 (63 ps behind a 164 ps edge), and the margin
  relies on the tile inputs with little slack having small edges (on run
  12, 25 ps or less); the comparison of model and layout does not vary the
  input edge. On run 12 flat timing reads setup 3.4 ps below sign-off
  (+6 and +9.4 ps). Before the limit, release run 1's pair hid setup
  misses of up to 18.0 ps and hold misses of up to 9.6 ps that only the own
  flat timing found (`runs/release_1.rst` section 3.3).
- The router's own marker count can end at 0 while its checker, run afresh
  by sign-off on the routed database, finds a marker (run 12: one Corner
  Spacing marker on M3). The flow has no step that checks the routed
  database afresh and reroutes the nets at such a marker
  (`runs/emtf_top_12.rst` section 5).
- The flow loads the slow and fast corners at once and counts the port
  budgets from a different register than sign-off, which loads one corner
  (3.3 ps apart at SS on run 12). Since 39fbe71 the flow's constraints
  keep 10 ps of hold inside the port budgets; no layout has been made with
  that margin.
- The bench's check on unknown values cannot fail under Verilator, which has
  no unknown state. Unknown outputs after reset are checked on netlists by the
  four-state reset simulation in Icarus.
- The top's mutant draw (26 of 30 and 20 of 20 at c30e555) meets its bar
  with no margin. Its four survivors (2, 6, 11 and 16) are each shown by
  reading the mutated netlist to leave every output unchanged
  (`tb/README.rst` section 5), so no test can kill them. At the tile (30 of
  30 and 18 of 20) survivor 101 is shown likewise, and survivor 97, which
  changes `cand_data` only while `cand_valid` is 0, stays open, because the
  interface specification leaves that value free. These proofs are by
  reading, not by a formal tool.
- IR maps are drawn by two scripts: `scripts/power_checks.py` has its own
  PNG writer beside `flow/common/ir_map.py`, which the grid record used.
- The unit bench of the top's back end (`tb/unit/top_back_unit_tb.sv`)
  passes seeds 1 to 12 since its flush test was corrected (46591d4). No
  check runs it.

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
| `make eco-top`   | the top to GDS, then its ECO stage on the routed database (about 5 hours) |
| `make signoff`   | both levels from a clean checkout to GDS, the sign-off runs and the project's own checks (hours) |

`.ci/run` installs what the checks use and calls `make test`.
