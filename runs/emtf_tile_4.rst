========================================================
emtf_tile run 4: frozen RTL to GDS, full route, sign-off
========================================================

1 Run
=====

Run 4 took the tile from synthesis to GDS and its hand-off views on eight
threads, from a clean export of commit bfce430 (RTL of commit 5998d79, the
frozen RTL), in /var/cache/milo-emtf/runs/tile4. Against run 3 the flow
repaired slew 20% inside the limits (``SLEW_MARGIN``) and setup 10 ps beyond
zero (``SETUP_SLACK_MARGIN``), after run 3's halo slew misses and its -2.9 ps.
Nothing else ran beside the detailed route, which peaked at 13.8 GB.

Synthesis gave 35,794 cells with 5,172 flops. After the scan swap the cells
took 4,785.1 um2, so the floorplan script set a core of 98.388 x 91.530 um and
a die of 100.548 x 93.690 um. The five chains hold 1,034 or 1,035 flops each.

2 Global route
==============

Global route had no overflow and used 31.3% of the routing resources. With
the flow's constraints, timing at global route missed on three clock-gate
enables alone (build/flow/emtf_tile/grt_paths.log of the run folder).

.. code-block:: text

   u_valid_pin_gate/u_icg/ENA   1006.55  1075.60  -69.05 (VIOLATED)
   u_hit_pin_gate/u_icg/ENA     1012.73  1065.54  -52.81 (VIOLATED)
   u_own_hit_gate/u_icg/ENA      983.24  1032.01  -48.76 (VIOLATED)
   u_hit_store/g_bank[0].u_bank_gate/u_icg/ENA  872.04  860.51  11.53 (MET)

Each path starts at a transfer strobe (``hit_valid``, ``hit_tile``, the
``swp_`` strobes or ``cfg_valid``), which the tile gating of commits 36a2268
and bd94d86 leads through two or three OR levels into a pin clock gate. The
gate is clocked about 150 ps ahead of the registers, while the port budget
counts from the registers' mean arrival, so the 40% left inside the tile was
not enough. The top drives every one of these strobes straight from a
register, so the outside share of these ports was cut to 35% of the period in
the tile's constraints and sign-off configuration (commit 7422a1d, interface
described in the specification's tile function section). The layout itself
was not changed. The flow's final report, still on the 60% budget, reads
-57.6 ps on the same gates.

3 Detailed route
================

The detailed route converged in seven passes and 56 minutes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18385.
   [INFO DRT-0199]   Number of violations = 3613.
   [INFO DRT-0199]   Number of violations = 3034.
   [INFO DRT-0199]   Number of violations = 108.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 56:06.65 ... Peak memory: 13777048KB.

Fill, the final report, the GDS and the views (one session per corner)
followed. The picture runs/emtf_tile.png was drawn from this GDS by
flow/common/picture.py.

4 Sign-off
==========

The whole sign-off configuration ran on this database with ``--record``
(build/signoff/tile.full of the sign-off folder
/var/cache/milo-emtf/runs/tileso, commit 7422a1d). Every check passed
except the seven pending rows of run 3 (routing, DRC, LVS, slack, electrical,
RTL and record), which failed only because nothing under them failed any
more. The rows were removed and the run repeated without ``--record``
(build/signoff/tile.full2).

The following table compares run 3, on a route capped at three passes, with
run 4.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 3 (d7bb708)
     - Run 4 (bfce430, sign-off at 7422a1d)
   * - Router markers
     - 3,295
     - 0
   * - Worst setup slack, SS (sign-off)
     - -2.9 ps
     - +19.8 ps
   * - Worst hold slack (sign-off)
     - +5.4 ps
     - +4.9 ps
   * - Pins over the slew limit
     - 48
     - 0
   * - DRC markers / LVS shorts
     - 68 / 149
     - 0 / 0
   * - Cell area
     - 5,173 um2
     - 5,228 um2
   * - Signal wire
     - 215.5 mm
     - 216.9 mm
   * - Power at ``u_tile_0``, full load
     - 5.15 mW
     - 4.14 mW

The DRC check ran the deck on 36 of the die's 110 windows, as its note says,
and the mutant check left five survivors within its limits (row_best, rank,
zone_best send gate, nms gate, halo has-hits). The equivalence and RTL checks
compared with ``scan_en`` at 0, and 52 of 15,534 compare points of the RTL
check rest on random simulation.

5 ECO stage
===========

The ECO stage (flow/emtf_tile/eco.tcl) was run on this routed database, as a
test of the script, into the variant ``eco`` (the signed-off base results
were not touched). With the committed constraints and extracted parasitics it
read the same slack as sign-off before any change.

.. code-block:: text

   worst slack max 19.8
   worst slack min 4.9
   tns max 0.0

Repair then added 3 slew buffers and 71 hold buffers (to the flow's 10 ps
hold margin), and legalization moved only those 74 cells. The first route of
the changed nets stopped after four minutes with ``DRT-1231`` on the scan
enable pin of an untouched flop next to a new cell, as the sign-off manual's
closing notes describe. The script now removes the wires of every net within
2 um of a new cell before the route (7,459 nets here), and falls back to
rerouting every signal net on its guides if the router stops again. That
route reached 14,811 and then 2,424 markers in its first two passes and was
stopped at 16:15, to free its 13.5 GB for the top's sign-off run. The ECO
stage therefore has not yet written a routed result, and the 2 um rule
reroutes more nets than the stop called for.

6 Differences from a rebuild
============================

The run's flow constraints still gave the transfer strobes the 60% budget, so
a rebuild from the current commit will repair against 35% on the strobes and
can differ slightly from this layout.

7 Sign-off at the later RTL
===========================

The tile's RTL files did not change after the freeze, but the package that the
tile shares with the top did (the top's chain count), and the bench gained a
twelfth run (the directed case), so the whole sign-off configuration of the
tile ran again on this layout, first from a clean export of commit fbd7c23
(run ``tile.s4``) and then of commit 7703508 (run ``tile.s5``, three jobs),
each with ``signoff run signoff/emtf_tile.toml --record``. Both gave SIGNOFF
PASS with 27 checks, the same slack (+19.8 ps setup, +4.9 ps hold), 4.13 mW
and the die-area goal met (9,420.3 um2 against 9,500 um2). In ``tile.s5``
the directed case counts as a bench run and mutants reach 30 of 30 and 18 of
20 (survivors 97 and 101 in control logic).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1984 s
         note: survivor 97 (control): rtl/zone_best.sv:142: 'words_left != 2'd0' stuck at 0, in the logic of u_zone_best.u_send_gate.enable
         note: survivor 101 (control): rtl/nms.sv:54: u_nms.u_gate.enable stuck at 1
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS emtf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The configuration ran once more on this layout from a clean export of the
later commit e1ab156 (run ``tile.s7``, 42 minutes). It gave SIGNOFF PASS
with 27 checks and the figures of ``tile.s5`` (setup +19.8 ps, hold
+4.9 ps, 4.133 mW).
