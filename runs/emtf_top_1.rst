==================================================
emtf_top run 1: delay cells for the tile's latency
==================================================

1 Run
=====

Run 1 took the top of commit 00b4264 (RTL of commit 752d6fc, 60,571 cells
without buffers and ties, 12,469 flops) from synthesis to the clock tree, on
four threads, with the tile's early views (placed tile, ideal clock). The die
came out at 462.564 x 266.490 um from the tile's 103.140 x 96.120 um, with
the tiles, SRAMs and ports where the floorplan scripts put them. The run
decided how the tree treats the tiles and SRAMs.

2 Placement
===========

Placement met the flow's own checks except one. The check stopped on the two
reset ports, which have no input delay because they are asynchronous and
carry only a set_max_delay and a false hold path. Sign-off's early run on the
resized database passed those ports (build/signoff/flowtop.early, constrained
and exceptions passed), so detailed placement was run again without the
check. The placed top read as follows at SS with ideal clocks
(build/flow/emtf_top/paths_place.log).

.. code-block:: text

   units (start -> end)          endpoints   worst ps
   u_pt_net -> u_pt_net                634      -96.6
   u_readback -> u_replay               17      -31.7
   u_replay -> u_readback                3       -7.6
   u_weight -> u_pt_net                  4      -36.0

3 Clock tree
============

The first tree padded core_clk with 2,650 delay cells and left a worst setup
slack of -4.6 ns. The tree builder balances every sink against the tile's
max_clock_tree_path behind its root gate, which is 1,663 ps in the early view
of an unbuffered tile clock net.

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 2650 delay buffers

The fix holds the tile and SRAM clock pins off their nets while the tree is
built (flow/emtf_top/clock_pre.tcl). Afterwards each SRAM clock pin joins the
nearest ungated leaf of its clock, and each tile pin returns to its root
gate. The root gate then moves up to the core tree net whose arrival is the
unit gates' median less the tile's insertion delay, so that the tile's flops
are clocked with the top's (flow/emtf_top/clock.tcl). The second tree was
built with views written from the tile's clock-tree database, with an
insertion delay of 267.5 ps at SS.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - First tree
     - Second tree
   * - Delay cells on core_clk
     - 2,650
     - 78
   * - Worst setup slack before repair, SS
     - -4,596 ps
     - -230.1 ps
   * - Worst hold slack before repair
     - not read
     - -102.8 ps

In the second tree the unit gates' clock pins had a median arrival of
403.9 ps, and the root gates moved to nets at 137 to 142 ps, 48 to 227 um
from their buffers. The largest misses before repair start at the reset
copies and the replay's broadcast registers (-213 ps into cand_merge) and at
the network's products (-164.6 ps), which repair had not yet touched. The run
was stopped there, and run 2 started again from synthesis with the reduced RTL.

4 Not checked
=============

Run 1 reached no routing, so nothing was extracted and sign-off was not run
on it.
