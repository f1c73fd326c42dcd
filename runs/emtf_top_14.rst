=====================================================================
emtf_top run 14: hold margin at the tiles' inputs
=====================================================================

1 Purpose
=========

Run 13 (``emtf_top_13.rst``) brought gated and ungated ``core_clk`` flops
within 40.8 ps of each other on its final layout with the clock-stage rule
of commit d569898, but the own flat timing missed hold at FF by 5.8 ps into
``u_tile_7/hit_col_pin[9]``, where the flow had read the same input with
margin. This run finds why the flow missed it, takes the same clock-stage
rule with a hold margin at the tiles' inputs through route and ECO, and
gives the figures on the result.

2 Cause
=======

The input's hold check was read on run 13's final database at FF, once in
the flow's view (the tile's timing model and the flow's constraints with
the model margins) and once by the flat timing of both levels.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - ``u_tile_7/hit_col[9]``, hold at FF, func
     - Flow's view
     - Flat timing
   * - clock uncertainty
     - 0 ps
     - 8.0 ps
   * - slack
     - +16.2 ps
     - -5.8 ps

Two causes add up to the 22 ps between the two readings:

- The flow keeps its setup margin at the tiles' inputs as a clock
  uncertainty on each tile's ``core_clk`` pin. A pin's uncertainty replaces
  the clock's for both checks, so the model's hold checks at the tiles'
  inputs had none, where the clock's own is 8 ps. A three-instance case
  (one Liberty cell with setup and hold arcs, clock uncertainty 8 ps for
  hold and 25 ps for setup) shows it in OpenSTA: the hold slack at the
  middle cell reads 2.0 ps, and 10.0 ps once its clock pin has a setup
  uncertainty of its own.
- The model's arcs leave out the mode's derates on the tile's own clock
  and input paths, which the flat timing applies. At FF the tile's clock
  path to this flop is 192 ps and its input path 66 ps without derates,
  and 5% of each gives 12.9 ps of the remaining 14 ps.

Release run 2 passed the flat timing at FF (+1 ps) with the same blind
spot, because its tree clocked ``u_tile_7`` about 9 ps earlier.

3 Change
========

Commit 6481f43 takes the clock-stage rule of d569898 again and gives each
tile's ``core_clk`` pin a hold uncertainty of the clock's 8 ps plus
``EMTF_MODEL_INPUT_HOLD_MARGIN`` (15 ps), so the clock, global-route and
ECO stages repair the tiles' inputs to 23 ps in the flow's view. The sign-off
configuration and the flat timing read the constraints without it.

Commit b58d5e5 mends the ECO stage, which stopped in this run (section 4).

4 Run
=====

``make signoff NUM_CORES=12`` ran at 6481f43 in a checkout whose build
folder held run 13's results, which hold release run 2's synthesis,
floorplan and placement. The tile's views came out byte-identical again,
so the top restarted at its clock stage. The tile's whole sign-off run and
own checks ran again beside it: SIGNOFF PASS with 28 checks, and 12 of 12
checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Run 13 (d569898)
     - Run 14 (6481f43)
   * - clock stage: tree and tile middles at SS
     - 36.6 ps apart; 487.6 to 563.8 ps
     - the same tree, to the ps
   * - clock stage: hold endpoints repaired, hold cells in the database
     - 832; 817
     - 878; 837
   * - global route: setup, hold after legalization (flow's view)
     - -15.3 ps, +2.5 ps
     - -13.0 ps, -8.1 ps
   * - global route: hold cells in the database
     - 864
     - 879
   * - detailed route: markers by pass, time
     - 27,557 to 0 in six passes, 1 h 37 min
     - 28,200, 4,607, 3,596, 109, 0 in 1 h 54 min
   * - ECO start: setup, hold (flow's view)
     - -18.2 ps, -19.9 ps
     - -6.4 ps, -18.9 ps
   * - ECO after flavour swaps
     - +5.5 ps, -14.7 ps (53 swaps)
     - +6.1 ps, -14.7 ps (102 swaps)

Hold cells are counted by name in the saved databases; run 13's log gave
1,024 buffers inserted at its clock stage, a figure that this run's log
does not give, because the repair's own count restarted part way. The
route of this run shared the machine with other jobs for its first hour.

The ECO stage then stopped in its setup repair, which was working to the
stage's 20 ps margin:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_pt_net/issue_second\[2\]\[0\]$_SDFF_PP0_/QN' and net 'net9271' at grid (227715, 130815): found route to 2 pins, expected 4

The net has a driver and four sinks within 2 um, and its tree from the
incremental global route reached two of them. Commit b58d5e5 catches the
error, reports it and repeats setup repair without buffering (since
2d122bc only on RSZ-0074; any other error still stops the stage). With it the
stage took setup to +14.2 ps before the stop and +20.4 ps after it, and
hold repair inserted 88 buffers to +5.0 ps: 96 cells new or resized and
200 nets with changed pins, so the stage routed the top again from its
guides.

5 Routed top before the ECO
===========================

The own checks read the routed database ahead of the ECO (``6_final.v``
and ``6_final.spef`` of the flow's own extraction, one SPEF for SS and FF)
with the tile's sign-off netlist and parasitics:

- ``clock-classes`` passes: gated ``core_clk`` flops at 456.9 to 511.4 ps
  and ungated ones at 462.2 to 499.7 ps with derates, at most 49.2 ps apart
  (46.8 ps without derates), against 43.3 ps in run 13 at the same point.
  The latest gated flops are a key-table entry gate's (511.4 ps).
- Flat timing misses setup in ``func`` at SS by 6.1 ps (into
  ``u_tile_3/u_own_hit_gate`` from a replay bus copy) and hold at FF by
  4.5 ps (inside a link lane) and 1.2 ps (``u_image_3``'s address),
  paths that the ECO repairs in the flow's view. No tile input is among
  the worst ``core_clk`` hold paths at FF, the third of which reads
  +0.9 ps, so every tile input meets hold there by at least that (run 13's
  final layout: -5.8 ps).

6 Final layout
==============

The ECO's route from the guides ended with no marker after five passes
(28,495, 4,667, 3,314, 127 and 0) in 2 h 1 min, sharing the machine
with other jobs for about half an hour. On the routed ECO database, with its own
extraction, the flow's view reads +9.2 ps of setup and +3.9 ps of hold with
no slew or load miss, so the stage's last session made no flavour swap.

The own checks and four sign-off checks then read the hand-off views of
this database (netlist and SPEF at SS and FF) with the tile's sign-off
netlist and parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 13, final layout
     - Run 14, final layout
   * - ``clock-classes``: gated and ungated ``core_clk`` flops, most apart
     - 40.8 ps (38.9 ps without derates)
     - 45.0 ps (42.8 ps without derates)
   * - flat timing, setup in ``func`` at SS
     - +11 ps
     - +9 ps
   * - flat timing, hold in ``func`` at FF
     - -5.8 ps (into ``u_tile_7``)
     - +1 ps
   * - flat timing, hold at SS and in ``shift``
     - pass
     - pass (+17 ps at SS, +5 ps in ``shift`` at FF)
   * - sign-off's slack: setup at SS, hold at FF and SS
     - +13.9, +1.0 and +21.7 ps
     - +9.2, +3.9 and +17.0 ps

Flat timing passes all ten of its checks and ``clock-classes`` passes
against the goal of 50 ps. Sign-off's ``slack`` (42 of 42), ``clocks``
(16 of 16), ``electrical`` (13 of 13) and ``parasitics`` (3 of 3) pass in a
run of their own
(build/signoff/r14.timing of the run's checkout). The ECO stage inserted
88 hold buffers on top of the 879 hold cells of the global-route database.

.. code-block:: text

   pass: gated and ungated core_clk flops up to 45.0 ps apart at SS with the mode's derates (42.8 ps without), goal 50 ps
   pass: setup func SS: worst slack 0.009 ns
   pass: hold func FF: worst slack 0.001 ns
   flat_timing: 10 passed, 0 failed
   PASS  slack        42 of 42 items passed, 192 s

.. image:: emtf_top_14.png
   :alt: Final GDS of run emtf_top_14 after its ECO stage: eight tiles, the spine, SRAMs and keep-outs outlined

The picture is the final GDS of this run after its ECO stage, drawn by
``flow/common/picture.py`` with the arguments of ``make top-picture``.

The build folder started from run 13's results rather than from a clean
checkout. Sections 8 and 9 give the whole sign-off run and the other own
checks on this layout.

7 Outcome
=========

The hold margin at the tiles' inputs keeps the clock-stage rule's gain and
removes the flat hold miss that made run 13 revert it: on the final layout
the gated and ungated ``core_clk`` flops are 45.0 ps apart, and flat timing
and sign-off's slack pass. The merge of commits 6481f43, b58d5e5 and
8790041 carries both changes into the flow. The whole sign-off run on the
final layout fails routing and DRC at one supply via stack (section 8),
which the ECO stage removes since 88ec3aa (section 10). A release run from
a clean checkout, with the whole sign-off run and every own check, has not
yet been made with these changes; release 1.0 (61459d2) stays the
signed-off state.

8 Whole sign-off run on the final layout
========================================

``signoff run signoff/emtf_top.toml -j 3`` then read the same layout
(build/signoff/r14.full of the run's checkout; 2 h 17 min, beside other
jobs): SIGNOFF FAIL, with 28 checks passed and two failed, both at one
place.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Check
     - Result
   * - ``routing``
     - FAIL: Lef58EolKeepOut and Metal Spacing on M4 between VSS and
       net15100 at (241.731, 153.342) um; no open, no short
   * - ``drc``
     - FAIL: M4.S.1 (vertical spacing of M4 at least 24 nm), two markers at
       (241.73, 153.35) and (241.73, 153.34) um
   * - ``slack``, ``clocks``, ``electrical``, ``parasitics``, ``corners``
     - pass: setup +9.2 ps at SS, hold +3.9 ps at FF; clock slew 44.3 ps at
       TT; port register skew 19.2 ps (``core_clk``) and 31.8 ps
       (``link_clk``) at SS
   * - ``power``, ``ir``
     - pass: 86.03 mW at TT; static drop 1.36% (VSS) and 1.11% (VDD)
       against 1.8%
   * - ``lvs``, ``equiv``, ``rtl``, ``gatesim``
     - pass (gatesim 24 of 24)
   * - ``bench``, ``coverage``, ``mutants``
     - pass: lines and branches 100%; mutants 26 of 30 and 20 of 20 in
       control
   * - the other checks
     - pass, or not applicable as in release run 2

The VSS shape is the M4 pad of the stack of vias that joins an M2 rail to
an M5 strap: the pad of VIA45 at (241.680, 153.360) um spans 241.628 to
241.732 um in x and 153.348 to 153.372 um in y. net15100, a scan connection
from ``place15112`` to the SI pin of ``g_cand[1].data_q[29]``, runs on the
M4 track at y = 153.324 um, 36 nm below the rail, and steps round the pad
through M3 and M2. At the step the router's two patch rectangles on M4
extend the wire from its via at x = 241.821 um to x = 241.731 um, so the
patch's top edge (153.336 um) lies 12 nm under the pad over a run of 1 nm.
The router's last pass of the ECO's route reported no marker. Read with the
router's checker (``drt::check_drc``) in a 12 um window, the pair is on the
final database and not on the routed database ahead of the ECO, and
sign-off's routing check passes on that routed database as a whole
(``-D variant=base --only routing``).

Three probes looked for a repair short of another route of the whole top
(about two hours), on copies of this run's databases:

- The ECO's route with the wires of the 60,168 unchanged nets held as fixed
  and only the 200 changed nets to route: the router's first pass still
  visited the whole die and had reached 10% after about 20 minutes on four
  threads, so it was stopped.
- The router in single-step mode on the final database, with passes that
  rip up only at markers: the router held no marker of its own, so the
  passes changed nothing; the checker's markers go to the database, not to
  the router.
- ``detailed_route -repair_pdn_vias`` removes supply vias that signals
  meet, but only at the markers of the router's own passes, which held
  none here.

9 Own checks on the final layout
================================

The remaining steps of ``scripts/checks.sh`` ran on the same hand-off
netlist and parasitics (build/signoff/checks.r14 of the run's checkout):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - scan shift, four-state reset, utilization
     - pass
   * - flops behind clock gates, root gates, SLVT share
     - pass: 99.0% (52,156 of 52,684), one root gate per tile, 24.6%
       (88,981 of 361,806)
   * - IR maps at full load
     - pass: tile 0.37% (VDD) and 0.32% (VSS); top with the tiles in place
       0.52% and 0.47%
   * - power ratios
     - partial load 57.7% of full load (34.765 of 60.228 mW at TT, limit
       40%): FAIL, as in release run 2 (58.1%); idle 11.0% (6.639 mW):
       pass; no SRAM enabled in the 780 cycles of the idle window

10 Supply stacks clear of signal shapes
=======================================

``flow/emtf_top/supply_vias.py`` runs in the ECO stage after its route and
before its flavour swaps. It reads every signal shape on M3 and M4 (wires
and vias from the wire paths, patches from a DEF of the nets) and every pad
of a supply stack below M5, and removes a stack (its vias and the short
bars inside its outline) whose pad overlaps a signal shape or faces one
over a positive run at less than the layer's spacing; corner and
end-of-line distances are not tested. A rail keeps its stacks on the
neighbouring straps, 2.7 um away. More than ``EMTF_SUPPLY_VIA_LIMIT`` (20)
removals stop the stage.

.. code-block:: text

   [INFO FLW-0990] supply vias: 45403 supply stacks below M5 read
   [INFO FLW-0990] supply vias: 1233276 signal path shapes and 102376 patches read
   [INFO FLW-0990] supply vias: VSS stack at (241.680, 153.360) um: net15100 patch on M4 (241.731, 153.312) to (241.768, 153.336) um, gaps -1.0 and 12.0 nm, spacing 24.0 nm
   [INFO FLW-0990] supply vias: VSS stack at (241.680, 153.360) um: 3 vias and 1 bars removed
   [INFO FLW-0990] supply vias: 1 supply stacks removed

The lines are those of the step as committed after 88ec3aa, which counts
only stacks that reach an M2 rail and so leaves the vias between the SRAMs'
M4 supply pins and their straps alone (88ec3aa read 47,467 stacks, those
included); both versions removed the same stack and wrote the same
database. On this run's final database it found that stack and no other (55 s); on
the routed database ahead of the ECO and on its own result it found none;
with a limit of 0 on the final database it stopped with FLW-0991 and left
the database as it was. A first version removed the vias only, and the
flow's final report then stopped on the M3 bar left behind (PSM-0069,
VSS not connected), which is why the bars inside a stack's outline go
with it.

The ECO stage's later steps then ran on the repaired database as a variant
of its own in the run's checkout: the flavour-swap session (no miss, no
swap), the final report (its supply check finds both nets connected) and
the GDS. Sign-off read that layout with ``-D variant=fix``:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Check
     - Result on the repaired layout
   * - ``routing``
     - pass, 6 of 6 items: no rule marker, no open, no short
       (build/signoff/r14.fix)
   * - ``lvs``, ``grid``
     - pass, 7 of 7 items each
   * - ``power``, ``ir``
     - pass with run 14's figures: 86.03 mW; static drop 1.36% (VSS) and
       1.11% (VDD) (build/signoff/r14.fixdrc)
   * - ``drc``
     - pass, 3 of 3 items: no marker in a judged rule on the deck's 249
       windows, among them the window that holds the place
       (build/signoff/r14.fixdrc)

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1132 s
   PASS  lvs          7 of 7 items passed, 518 s
   PASS  grid         7 of 7 items passed, 270 s
   PASS  power        4 of 4 items passed, 440 s
   PASS  ir           2 of 2 items passed, 876 s
   PASS  drc          3 of 3 items passed, 1893 s

The deck's window that holds the place (window 61 of the 249 that the
check draws), run by hand on the repaired GDS with sign-off's deck, has no
M4.S.1 item there; the M4.S.5 items between the patch and the same net's
wire below it remain, in a rule that stock blocks break too and that
sign-off does not judge. The other checks read nothing that the removal
changes (timing, netlist, logic and bench) and were not run again on this
layout.
