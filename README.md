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

![Top of release run release_5: eight tiles in two rows and the spine between them, cell density shaded, SRAMs and keep-outs outlined](runs/emtf_top_layout.png)

The picture is the GDS of the top of release run `release_5` after its
second ECO stage (commit c499328), drawn by `flow/common/picture.py` (`make
top-picture`) as cell density with faint routing, with the tile's keep-out
from its abstract.

## Status

The design is not signed off in full. The last finished layout is that of
release run `release_5` (`runs/release_5.rst`), built by `make signoff
NUM_CORES=12` from an empty build folder at b324a52, whose top ECO stage and
sign-off ran again at c499328 in the same clone. It carries the RTL of
a89b871, the last RTL change.

| Level | Sign-off | Own checks |
|---|---|---|
| `emtf_tile` | SIGNOFF PASS, 28 checks, with and without `--release` | 12 of 12 |
| `emtf_top` | SIGNOFF PASS, 30 checks with `--release` (record 19 of 19) | 9 of 11 |

The top's own checks miss two limits, and both stand in `signoff/pending`.
The partial-load power ratio is 58.5% against 40%. On the final layout a
`core_clk` flop behind a unit gate and an ungated one are up to 98.9 ps
apart at SS, against the goal of 50 ps (`clock-classes`).

The flow at HEAD differs from that of `release_5` by one commit (919fe91).
It mends the cause of the second miss in the top's clock stage, and the ECO
stage finds the clock stage's delay buffers by the same name rule. On
release run 5's placement the mended stage puts the two classes 40.2 ps
apart. No final layout of that clock stage exists yet. Release run
`release_8` (`runs/release_8.rst`), `make signoff NUM_CORES=12` in a fresh
clone of cc1fd6c, whose flow is that of d490d81, has signed off the tile
again and has taken the top through its global route; it goes on from
there.

From an empty build folder `make signoff` takes about nine hours on twelve
threads of the machine of release runs `release_5` and `release_7`: the
tile about 1 h 15 min and the top through its final stage about 2 h 50 min
(`release_7`), the top's ECO stage about 2 h and its views, sign-off run
and own checks about 1 h 40 min (`release_5`). The machine of release run
`release_8` (15 cores of a 2.0 GHz Xeon) takes 1.5 to 1.9 times as long
for each stage.

Release 1.0 is commit 61459d2, built by release run `release_2`
(`runs/release_2.rst`) before the last RTL change, and is the hand-off that
the integration notes describe. It gives SIGNOFF PASS at both levels, and
its own checks pass except the partial-load ratio. Its gated and ungated
`core_clk` flops are up to 57.6 ps apart. Every run is listed in
`runs/README.rst`.

## RTL freeze

The RTL of both levels was frozen at commit 5998d79. The tile's RTL files
are unchanged since. The top's RTL changed after the freeze for timing, power
and a reset defect, each change with its report named in its commit message:
gate enables registered a cycle ahead (22886ba), the key table behind one
gate level (6229b70), a candidate register per tile (eb02d60), the spine
buses copied per row of tiles (226e98e), the root gates' token rule (848928a,
0c859ab), the output gate's reset term (49c821a), the top's scan chain
count (a0e57eb) and the merge of a status request that arrives as its word
is launched (a89b871). Line and branch coverage stays at 100% and `make test` runs
the coverage check in its function sign-off runs.

## Targets

Each figure below names the run and the commit that produced it. Runs are
listed in `runs/README.rst`. Release run `release_2` is one `make signoff`
of commit 61459d2 in a fresh clone (`runs/release_2.rst`); its sign-off runs
are `emtf_tile` and `emtf_top` in that clone's build folder.

The targets below are the requirements' and the specification's. The power
figures come from the own checks on the release run's final layout with the
parasitics of its sign-off extraction, and the SRAMs have only typical
views, so they are estimates.

| Target | Limit | Measured | Run | Commit | Status |
|---|---|---|---|---|---|
| Throughput | 30 core cycles a crossing | 30 | `release_5`, bench check of both sign-off runs; the top's present bench, sign-off run `i42.top.function` | b324a52 (tile), c499328 (top); aa5bf8e | met |
| Latency after the last hit word | 120 core cycles | 107 (budget 117) | same | b324a52 (tile), c499328 (top); aa5bf8e | met |
| Tile setup at SS, 0.8316 ns | WNS 0 at sign-off, -42 ps at placement | +10.6 ps at sign-off (run `emtf_tile_4`: +19.8 ps), as in `release_2` | `release_5`, sign-off run `emtf_tile` | b324a52 | met |
| Tile hold at SS and FF | 0 | +0.9 ps at FF, +23.9 ps at SS | same | b324a52 | met |
| Top setup at SS | WNS 0 at sign-off, within about 5% at placement | +13.9 ps at sign-off after 4 flavour swaps on the ECO's route; -11.3 ps on that route before them and -18.5 ps after repair at global route, both in the flow's view with 25 ps of extra margin at the tiles' clock pins | `release_5`, sign-off run `emtf_top` (second ECO); flow logs | c499328 | met |
| Top hold | 0 | +3.1 ps at FF, +13.6 ps at SS at sign-off; hold buffers: 3 after the tree (1,233 endpoints, the rest resized; goal under 2,000), 285 at global route, 90 in the ECO | same | c499328 | met |
| Flat timing of both levels | setup and hold met in func and shift at SS and FF | setup +11 ps at SS, hold +14 ps at SS and +1 ps at FF (func); shift hold +14 ps at SS and +3 ps at FF | `release_5`, own checks | c499328 | met |
| Link clock, 601.2 MHz | met at sign-off | setup met; port register skew 47.5 ps against 83.2 ps; clock slew 40.4 ps at TT against 60 ps (both clocks); `core_clk` port register skew 19.6 ps against 41.6 ps | `release_5`, sign-off run `emtf_top` | c499328 | met |
| Tile cells | 36,000 planned (size check 54,000) | 35,794 synthesized | `release_5`, sign-off run `emtf_tile` | b324a52 | met |
| Die-area goals | tile 9,500 um2, top 120,000 um2 | tile 9,420.3 um2 (100.548 x 93.690 um); top 118,308 um2 (452.196 x 261.630 um) | `release_5`, both sign-off runs | b324a52 (tile), c499328 (top) | met |
| Top clock tree | gated and ungated `core_clk` sinks within 50 ps at SS | final layout, flat timing at SS with derates: gated 435.5 to 560.4 ps, ungated 461.5 to 508.2 ps, up to 98.9 ps apart (94.1 ps without derates), the latest behind the first key entry gate of station 0 in each key slot; `release_2` read 57.6 ps | `release_5`, own check `clock-classes` | c499328 | missed (in `signoff/pending`) |
| Scan chains | balanced, every chain shifted | 40 tile chains of 1,034 or 1,035, 10 top core chains, one link chain; the shift simulation passes through all 51 chains (52,680 scan flops, 11,432 shift cycles) | `release_5`, own checks | c499328 | met |
| Top's own cells | 48,000 planned (size check 72,000) | 48,815 in sign-off's size count (buffers and ties aside); 52,662 synthesized, tiles and SRAMs counted as one cell each | `release_5`, sign-off run `emtf_top` | c499328 | within the size check |
| Static IR drop | 3% per rail at 1.25 times full load (tile 0.6%, top 1.8% at full load) | tile 0.29%; top 1.13% / 1.45% (VDD / VSS) at full load by sign-off with the SRAMs' Liberty power; 1.16% / 1.09% for both levels at 1.25 times full load with the requirements' SRAM power by the own checks | `release_5`, both sign-off runs and own checks | c499328 | met |
| Idle standard-cell power | 15% of full load | 12.3% (7.554 of 61.380 mW at TT) | `release_5`, own checks | c499328 | met |
| Partial-load standard-cell power | 40% of full load | 58.5% (35.879 of 61.380 mW at TT; `release_2`: 58.1%) | same | c499328 | missed |
| Flops behind clock gates | at least 92% | 99.0% of all flops (52,156 of 52,684), one root gate per tile | same | c499328 | met |
| SRAM enabled in the idle workload | none | none in 780 cycles of the idle window | same | c499328 | met |
| SLVT share of cells | at most 35% | 24.4% (88,550 of 363,332) | same | c499328 | met |
| Tile floorplan (aspect 1.0 to 1.2, 54%, keep-out, pin sides, M1 to M6) | as specified | 100.5 x 93.7 um die, 53.9% at the start and 59.1% routed (fill and taps aside); the floorplan check passes in `make test` | `release_5`, own checks; CI | b324a52 | met |
| Top floorplan (two rows of four tiles facing the spine, north R0 and south R180, channels within 12 um, image SRAMs MY and weight SRAM R0, lanes west and tracks east, M1 to M7) | as specified | channels of 9.948 to 10.044 um between tiles and 10.0 um between image SRAMs, columns within 0.036 um, every pin rule met with the pins placed by the flow's pin script; the spoiled floorplan fails 10 items | CI emulation (`.ci/run` in a fresh clone, empty HOME), step `floorplan-top` on the top's floorplan with the tile's early views; `release_5`, own checks | f047329; c499328 | met at the floorplan, on the placed top of `release_4` (28 of 28 items) and on the final top of `release_5` (own check `floorplan-top`) |
| Line and branch coverage | 90% each | 100% of lines (1,388) and branches (403) | `release_5`, sign-off run `emtf_top`; 100% of both with the present bench, sign-off run `i42.top.function` | c499328; aa5bf8e | met |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 30 of 30 and 18 of 20; top 26 of 30 and 20 of 20; the top's four survivors and the tile's survivor 101 are shown without effect by reading (`tb/README.rst` section 5), the tile's 97 is open | `release_2`, both sign-off runs; `release_5`, the top's sign-off run (the same four survivors); the top's present bench, sign-off run `i42.top.function` (26 of 30 and 20 of 20, the same four survivors) | 61459d2; c499328; aa5bf8e | met, with no margin at the top |
| Sign-off | SIGNOFF PASS on each level, and the own checks passing, from one clean-checkout `make signoff` | tile: SIGNOFF PASS (28 checks) with and without `--release`, own checks 12 of 12; top: SIGNOFF PASS with `--release` (30 checks, record 19 of 19) and in the run with `--record` (29 checks), own checks 9 of 11 (partial-load ratio and `clock-classes` missed) | `release_5` | b324a52 (tile), c499328 (top) | sign-off met on each level for the RTL since a89b871; not signed off in full (partial-load ratio, `clock-classes`); the top's part after the first ECO ran in the same clone at c499328, not from an empty folder |

The tile is above the 26,000-cell estimate at every pattern count tried
(35,727 at six, 38,347 at eight and 41,825 at ten patterns), and six patterns,
the count nearest the estimate, are used.

## Known weaknesses

The following are known and not yet answered.

- Global route's setup estimate and the routed database differ by 10 to
  25 ps in either direction (run 10: -2.9 against -9.4 ps; release run 2:
  -26.1 against -0.7 ps in the flow's view with margins). The routed top has
  relied on the ECO's flavour swaps in every run since run 9, and release
  run 2 signs off with +6.9 ps of setup and +3.1 ps of hold after 33 swaps.
- The top's ECO routes the whole top again from its guides (1 h 44 min on
  eleven threads in run 7e) when it adds or moves a cell, because routes
  around the old wires stopped on DRT-1231 at untouched scan pins. Flavour
  swaps (R, L, SL), which keep every wire, now come first and also follow
  the ECO's route; they cannot mend slew or load misses. In run 14 the
  ECO's setup repair stopped on a net whose incremental global route
  reached 2 of its 4 sinks (RSZ-0074); since b58d5e5 the stage repeats the
  repair without buffering there, which this run's ECO used once.
- The end tiles (`u_tile_0` and `u_tile_7` the most) are clocked up to 60 ps
  after the target in run 8, because even the clock port's own net reaches
  their root gates about 190 ps after the port (spec section 2.4). Hold repair
  after the tree needed 4,688 buffers in run 9, 4,357 in run 10 and 4,293 in
  release run 1, most of them on the lane inputs, with the kit's hold
  buffers left out and a 15 ps margin. With `HB3xp67` and `HB4xp67` allowed
  and a 6 ps margin (9995749) run 11 needed 1,100 and release run 2 1,224,
  and release run 2 signs off on hold with +3.1 ps at FF, a small margin. In runs 9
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
- The partial-load ratio is 58.5% against 40% (release run 5; release run 2: 58.1%). The top's network and clock
  trunk draw the same power in every workload and the tiles' root gates stay
  open for their 13-cycle drain, and the levers found add to about 46.5%
  (`runs/power_ratio.rst`). The 240 key-table entry gates now sit at the
  clock root.
- On release run 5's top the gated and ungated `core_clk` flops are up to
  98.9 ps apart at SS (goal 50 ps). Its clock stage let late gates take the
  nets of its own BUFx2 delay buffers, up to eleven gates on one buffer, and
  its last round moved them with no round after it to measure the move
  (`runs/release_6.rst` section 1). The clock stage of 919fe91 mends this
  for every gate and reads 40.2 ps at the stage on the same placement. The
  final layout of that stage has not yet been read. On release run 8's
  global-route database the classes read 49.4 ps apart with global-route
  parasitics, within 1 ps of the goal; the spread comes from long wires of
  the tree builder's third-level nets, which the stage measures with
  placement estimates (`runs/release_8.rst` section 4).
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
  12, 25 ps or less; on release run 2 the input with the least margin left
  had a 22.0 ps edge and 27.1 ps to spare); the comparison of model and layout
  does not vary the input edge. On run 12 flat timing read setup 3.4 ps
  below sign-off (+6 and +9.4 ps); on release run 2 the two agree (+7 and
  +6.9 ps). Before the limit, release run 1's pair hid setup
  misses of up to 18.0 ps and hold misses of up to 9.6 ps that only the own
  flat timing found (`runs/release_1.rst` section 3.3). The model's hold
  arcs also leave out the derates on the tile's own paths, 14 ps at FF on
  one input of run 13, and in release 1.0's flow the setup margin's
  uncertainty on the tiles' clock pins replaced the clock's 8 ps of hold
  uncertainty there. Release run 2's flat timing passes hold at FF by
  +1 ps with both in place; since 6481f43 (merged after the release) the
  flow keeps 23 ps of hold uncertainty on those pins (`runs/emtf_top_14.rst`
  section 2).
- The router's own marker count can end at 0 while its checker, run afresh
  by sign-off on the routed database, finds a marker (run 12: one Corner
  Spacing marker on M3 between two signal nets; run 14: a patch on M4 12 nm
  under a VSS via stack's pad, in the ECO's route; release runs 1 and 2 and
  runs 10 and 11 had none, and run 14's route ahead of its ECO passes
  sign-off's routing check). Since 88ec3aa the ECO stage removes supply
  stacks that face a signal shape too closely, testing overlap and
  parallel-run spacing on M3 and M4 only. A marker between two signal nets
  has no repair: this OpenROAD routes the whole top again even when all
  other nets are held fixed, and its passes that rip up at markers see only
  their own (`runs/emtf_top_14.rst` section 8). The supply-stack step is
  tested on run 14's database (one stack found; none on its result or on
  the route ahead of the ECO; a limit of 0 stops it) and has no committed
  test case.
- The flow loads the slow and fast corners at once and counts the port
  budgets from a different register than sign-off, which loads one corner
  (3.3 ps apart at SS on run 12). Since 39fbe71 the flow's constraints
  keep 10 ps of hold inside the port budgets; release run 2, the
  first layout with that margin, reads +25.0 ps of hold at SS at
  sign-off on the path of run 12's miss (`scan_in[47]`, the worst of the
  input ports).
- The bench's check on unknown values cannot fail under Verilator, which has
  no unknown state. Unknown outputs after reset are checked on netlists by the
  four-state reset simulation in Icarus.
- The top's mutant draw (26 of 30 and 20 of 20 at c30e555, 61459d2 and aa5bf8e) meets its bar
  with no margin. Its four survivors (2, 6, 11 and 16) are each shown by
  reading the mutated netlist to leave every output unchanged
  (`tb/README.rst` section 5), so no test can kill them. At the tile (30 of
  30 and 18 of 20) survivor 101 is shown likewise, and survivor 97, which
  changes `cand_data` only while `cand_valid` is 0, stays open, because the
  interface specification leaves that value free. These proofs are by
  reading, not by a formal tool.
- IR maps are drawn by two scripts: `scripts/power_checks.py` has its own
  PNG writer beside `flow/common/ir_map.py`, which the grid record used.
- Two status requests on consecutive link edges are tested in the system
  bench once, with no track group leaving (protocol case); around groups
  they are tested only in the unit bench of `track_tx`, which drives
  `track_tx` alone at a 2:1 clock ratio.
- A configuration word presented in the link cycle in which a link reset
  asserts reaches the core together with the reset request, because its
  write pointer and the request cross through synchronizers of the same
  depth, and is dropped. In silicon either synchronizer can settle a cycle
  later, so the word can also be applied. The bench's `reset_link.dropped`
  part, which catches a core that runs on in the request's first cycle,
  relies on the outcome of the zero-delay simulations.
- At a link slower than half the core frequency, the rule of the
  specification, section 8.2, that a core reset must not fall before the
  first crossing processed in full after the previous one rests on reading
  the handshake. The protocol models assume resets that last the whole
  round trip, and no bench runs another clock ratio.
- The top's floorplan check in `make test` places the pins on the
  floorplan database in its own session, with the flow's pin script and
  the platform's pin layers, so it judges their edges and regions but not
  the flow's exact positions; the placed database is judged by `make
  checks`.
- The unit benches of the top's back end, the tile ring and `track_tx`
  (`tb/unit/`) run in `make test` (`scripts/unit_benches.sh`), but count
  for neither coverage nor mutants. At 4f42031 (RTL of fbdaa49) the back
  end's sustained, mixed and flush tests and the tile ring pass for seeds 1
  to 12 (48 runs, 174 s on two threads). On the spoiled RTL copy the flush
  test fails for 11 of 12 seeds, seed 4 passing with the network ignoring
  `core_flush`, and the tile ring fails for all 12 (`tb/README.rst`
  section 8.1).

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
| `make test`      | the test command: bench and sign-off checks of the sources, the bench's planted faults, tile flow to placement, top flow to its floorplan, early sign-off of both levels, floorplan checks of both levels and scan checks |
| `make model`     | the Murphi protocol models (outside CI)                               |
| `make bench`     | the top-level bench under `signoff`                                   |
| `make bench-faults` | planted faults in a copy of the RTL, each of which the bench's checks must catch (about 4 minutes) |
| `make views`     | the hand-off views of both levels from their final databases          |
| `make final-tile`| the tile from synthesis to GDS                                        |
| `make eco-top`   | the top to GDS, then its ECO stage on the routed database (about 5 hours) |
| `make signoff`   | both levels from a clean checkout to GDS, the sign-off runs and the project's own checks (hours) |

`.ci/run` installs what the checks use and calls `make test`.
