=====================================================================
emtf_top run 13: slot gates moved to earlier nets in the clock stage
=====================================================================

1 Purpose
=========

The clock-tree goal of the specification's clocking section is that no
``core_clk`` flop behind a unit gate is clocked more than 50 ps before or
after an ungated one at SS. Release run 2 read 49.8 ps between the two
classes in its clock stage, with placement parasitics, but the own check
``clock-classes`` (commit 12f5f8f), run on its final layout with both
levels' extracted parasitics, reads them up to 57.6 ps apart with the
mode's derates (54.8 ps without; ``runs/checks.rst`` section 5). This record
gives the cause, four clock-stage trials on release run 2's placement and
the run that took the chosen change to a routed, signed-off top.

2 Cause
=======

The arrival at each register clock pin was read on release run 2's
clock-stage database after its timing repair, with placement parasitics
(one OpenROAD session on ``4_1_cts.odb``), and on its final layout (the
``clock-classes`` step). Each flop was sorted by the first cell other than
a buffer or an inverter on its way back to the clock port.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``core_clk``, SS)
     - Clock stage, after repair
     - Final layout, no derates
   * - flops behind unit gates
     - 495.4 to 547.6 ps (median 512.8 ps)
     - 446.9 to 504.8 ps (median 469.1 ps)
   * - ungated flops
     - 498.9 to 521.7 ps (median 505.5 ps)
     - 450.0 to 482.2 ps (median 465.2 ps)
   * - most apart, gated against ungated
     - 48.7 ps
     - 54.8 ps
   * - medians of the four slot gates' flops
     - 540.1 to 542.2 ps
     - 495.3 to 500.0 ps

At both stages the latest gated flops are those of the candidate merge's
four slot gates (``u_cand_merge/g_buffer[0..3].u_slot_gate``). Each clocks
464 flops, which the placer spread over about 115 um of the spine (x 257 to
373 um, y 128 to 154 um), and its subtree took about 154 ps, against 85 to
140 ps for the other gates. Their flops end 26 to 31 ps after the median of
all gated flops. The earliest ungated flops are the core reset
synchronizer's and four control registers of the replay.

The clock stage's log (trial A below, first pass) shows why the slot gates
stayed where they were: their clock pins arrived 47 to 50 ps later than the
time that would put their flops on the target, so the stage looked for a
tree net within 40 um arriving at 350 to 353 ps, within 10 ps. The nearest
net in time arrived at 361.5 ps, outside that window, so none moved. The
stage measured the late gates only once, before its delay rounds; the
rounds then moved the target (from 505.3 to 506.6 ps in release run 2)
without moving a late gate again.

3 Trials on release run 2's placement
=====================================

Each trial ran the clock stage alone (``do-4_1_cts``, 12 threads, as in
release run 2) on a copy of release run 2's placement database, with the
flow of commit 12f5f8f and one change to the clock stage. Figures are the
stage's own (FLW-0934), at SS with placement parasitics, before timing
repair; "apart" is the largest difference between a gated and an ungated
``core_clk`` flop.

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - Trial
     - Change
     - ``core_clk`` gated / ungated (ps)
     - Apart; hold buffers
   * - none
     - release run 2 (61459d2)
     - 492.7 to 544.9 / 495.1 to 513.0
     - 49.8 ps; 1,224
   * - A
     - late gates moved again in each delay round, measured before the
       round's clock-net repair
     - not reached
     - stopped in round 0
   * - B
     - a late gate gets the next stronger clock gate, one step a round
       (ICGx1 to ICGx5)
     - 490.4 to 554.2 / 490.8 to 509.4
     - 63.4 ps; not read
   * - C
     - a gate whose flops spread over more than 60 um is split into copies,
       each amid its share of the flops (21 copies)
     - 486.9 to 559.2 / 486.3 to 507.4
     - 72.9 ps; 1,255
   * - E
     - a gate may take the tree net nearest the wanted time when that
       halves its miss, and each delay round moves gates more than 15 ps
       late, after the round's clock-net repair
     - 480.9 to 523.7 / 488.3 to 517.5
     - 36.6 ps; 1,024

In A the root gates had just moved to the clock port's net, which the
round's clock-net repair had not yet buffered, so every gate read 220 to
260 ps late; it was stopped. In B the slot gates reached ICGx5 and stayed
34 to 37 ps late: the subtree, not the gate's drive, sets their delay. In C
each half of a slot gate still landed 25 to 48 ps after the gated median,
on the same leaf level of the trunk. In E two slot gates moved to nets at 361.5 ps in
the first pass and all four to nets at 310.7 ps in the first round; the
rounds made 170 moves of 151 gates in all, most of them key-table entry
gates of the replay 15 to 24 ps late. Setup after the
stage's repair was +0.1 ps in E, as in release run 2. The middle of each
tile's flops spread wider in E, from 487.6 ps (``u_tile_2``) to 563.8 ps
(``u_tile_7``), against 507.3 to 554.5 ps in release run 2; the root gates
are placed by their own rule, which E does not change.

E is commit d569898.

4 Run to the routed top
=======================

``make signoff NUM_CORES=12`` ran at d569898 in a checkout whose build
folder held a copy of release run 2's flow results. Make rebuilt the tile's
hand-off views, since their scripts were newer than the copied results, and
they came out byte-identical to release run 2's; the top's synthesis,
floorplan and placement keys were therefore unchanged, and the top
restarted at its clock stage. The tile's whole sign-off run and its own
checks ran again: SIGNOFF PASS with 28 checks, and 12 of 12 checks.

The clock stage gave trial E's figures exactly (section 3), with 1,024 hold
buffers. Global route had no overflow. Its repair mended 33 slew misses,
buffered 320 tile inputs beside their pins, and ended at -15.3 ps of setup
and +2.5 ps of hold in the flow's view, which holds 25 ps of extra setup
margin at the tiles' clock pins (release run 2: -26.1 and +4.4 ps).
Detailed route ended with no marker after six passes (27,557, 4,560, 3,698,
132, 6 and 0 markers) in 1 h 37 min, at a peak of 24.0 GB.

The ECO stage read the routed database at -18.2 ps of setup and -19.9 ps of
hold in the flow's view (release run 2: -0.7 and +0.2 ps). Flavour swaps (53)
took them to +5.5 and -14.7 ps; the worst hold was then at
``u_tile_7/scan_in[0]``, the input of the tile whose flops the clock stage
left latest (section 3). Setup repair on 17 endpoints to +20.0 ps and
hold repair with 26 buffers to +5.0 ps: 35 cells new or resized and 62 nets
with changed pins. Those nets need a route, so the stage's route step
removed every signal wire (60,264) and routed the top again from its
guides, where release run 2's ECO had changed no net. That route ended with
no marker after five passes (27,552, 4,618, 3,494, 110 and 0) in 1 h 45 min,
at a peak of 24.0 GB. On the routed ECO database, with its own extraction,
the flow's view reads +13.9 ps of setup and +4.1 ps of hold, with no slew or
load miss, so the stage's last session made no flavour swap.

5 Clock arrival on the routed top
=================================

The step ``clock-classes`` read the top of this run with the flow's own
extraction (``6_final.v`` and ``6_final.spef`` of the routed database, ahead
of the ECO stage) and the tile's sign-off netlist and parasitics. The same
reading of release run 2's routed database gives exactly the figures of its
sign-off parasitics (57.6 ps), so the two extractions agree there.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - ``core_clk`` sinks, SS, with derates
     - Release run 2
     - Run 13, before the ECO
   * - flops behind unit gates
     - 469.2 to 530.1 ps (median 492.5 ps)
     - 458.4 to 509.6 ps (median 479.5 ps)
   * - ungated flops
     - 472.5 to 506.3 ps (median 488.5 ps)
     - 466.3 to 499.7 ps (median 485.7 ps)
   * - tile flops
     - 480.9 to 589.0 ps (median 528.4 ps)
     - 460.4 to 598.4 ps (median 522.5 ps)
   * - gated against ungated, most apart
     - 57.6 ps (54.8 ps without derates)
     - 43.3 ps (41.3 ps without derates)

The step passes on this layout, against the goal of 50 ps. The latest
gated flops are now a key-table entry gate's and the replay's stage gate's
(509.6 and 508.3 ps); the slot gates' flops no longer lead. The tile flops
spread 138 ps, against 108 ps in release run 2. The root gates' rule is
unchanged, but the tree they hang on is loaded differently; the cause of the
wider spread was not traced.

6 Final layout
==============

On the routed ECO database, with the flow's extraction of it (one SPEF,
read for SS and FF) and the tile's sign-off netlist and parasitics:

- ``clock-classes`` passes: gated ``core_clk`` flops at 459.6 to 508.0 ps
  and ungated ones at 467.2 to 499.5 ps with derates, at most 40.8 ps
  apart (38.9 ps without derates), against 57.6 ps in release run 2. The
  tile flops lie at 460.6 to 598.6 ps.
- Flat timing passes setup (+11 ps at SS in ``func``) and hold at SS
  (+20 ps) and in ``shift``, and misses hold in ``func`` at FF by 5.8 ps:
  from ``u_replay/g_bus_copy[1].u_hit_copy/q[15]`` into
  ``u_tile_7/hit_col_pin[9]``, whose clock arrives 357.4 ps after the port
  at FF through the tile's own tree. ``u_tile_7`` is the tile that the
  changed tree clocks latest (section 3), and the flow times the tile by
  its model, in which this input meets hold.

Make's whole sign-off run of the top, on the same database, ended SIGNOFF
FAIL with 29 checks passed and one failed: slack (42 of 42: setup +13.9 ps
at SS, hold +1.0 ps at FF and +21.7 ps at SS), clocks (16 of 16), electrical,
equiv, rtl, gatesim (24 of 24), ir, DRC, LVS, bench, coverage and mutants
among them. The routing check passed 5 of its 6 items; its rules item
stopped when its OpenROAD session was killed (exit -9) while the flat timing
sessions above ran beside it, so the routed top's rules went unjudged in
this run. Make's own checks had started (scan shift) when the run was stopped
before this record was landed.

The lines these figures rest on:

.. code-block:: text

   pass: gated and ungated core_clk flops up to 40.8 ps apart at SS with the mode's derates (38.9 ps without), goal 50 ps
   FAIL: hold func FF: worst slack -0.006 ns
   ERROR routing      5 of 6 items passed, 432 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 107 STEP 2428 ;; see build/signoff/emtf_top/routing/tile17.log
   SIGNOFF FAIL emtf_top (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults

.. image:: emtf_top_13.png
   :alt: Final GDS of run emtf_top_13 after its ECO stage: eight tiles, the spine, SRAMs and keep-outs outlined

The picture is the final GDS of this run after its ECO stage, drawn by
``flow/common/picture.py`` with the arguments of ``make top-picture``. Its
floorplan and placement are release run 2's.

7 Outcome
=========

The change meets the clock-tree goal on a routed top, but it moves the
hold miss of flat timing into ``u_tile_7``, which the flow cannot see, so it
was not kept: commit e3bf269 returns the clock stage to release 1.0's rules,
and d569898 stays in the history. A next attempt needs the end tiles'
root gates aligned again, or a hold margin at the tiles' inputs like the
one the flow keeps at their ``cand_`` outputs (specification, section 2.4).
