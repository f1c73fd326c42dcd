=====================
Top size of own cells
=====================

1 Result
========

The top was synthesized with the project flow (flow/emtf_top/config.mk,
hierarchical synthesis with the tiles as black boxes, before the scan swap).
Cells are counted from synth_stat.txt per unit, without buffers and ties, as
the size check counts them. The size check allows 1.5 times the planned
34,000 cells, that is 51,000.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - RTL
     - Cells
     - Flops
     - Run folder
   * - before (commit 752d6fc)
     - 60,571
     - 12,469
     - build/top_rtl/synth_stat_before.txt
   * - after (commit 0850dfd)
     - 49,309
     - 10,772
     - build/top_rtl/orfs_0850dfd

The count per unit is given below. Each unit's count includes its clock gates
and synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Unit
     - Cells before
     - Cells after
     - Flops before
     - Flops after
   * - ``replay``
     - 18,883
     - 16,955
     - 4,805
     - 4,390
   * - ``pt_net``
     - 16,244
     - 14,747
     - 1,600
     - 1,573
   * - ``cand_merge``
     - 16,236
     - 9,214
     - 3,421
     - 2,369
   * - ``readback``
     - 2,772
     - 2,522
     - 684
     - 600
   * - ``track_tx``
     - 1,795
     - 1,429
     - 609
     - 489
   * - ``config_rx``
     - 1,565
     - 1,606
     - 477
     - 477
   * - ``sweep_ctl``
     - 1,407
     - 1,168
     - 325
     - 325
   * - ``ring_ctl``
     - 944
     - 941
     - 268
     - 268
   * - ``lane_rx`` (four)
     - 710
     - 710
     - 276
     - 276

Units whose RTL did not change (``config_rx``, ``ring_ctl``) move by up to
about 300 cells between runs, so smaller differences are not significant. The
RTL of commit 01b0718 synthesized flat (``SYNTH_HIERARCHICAL=0`` on the
command line, build/top_rtl/orfs_flat) gives 45,559 cells against 49,683
hierarchical. Most of the difference is
inverters (5,775 hierarchical, 4,290 flat). The kit's plain flop has only an
inverted output, and in the key table 2,142 of these inverters sit between a
flop and the slot multiplexer.

The aim of about 34,000 cells is not reached. The key table holds 3,360
flops, and its lookup multiplexes four crossing slots into 60 comparators. In
a private synthesis of ``replay`` alone (Yosys and ABC, without the flow's
scripts), leaving out the lookup and the table took 10,433 of the unit's
17,858 cells. The twelve multiply-accumulators of ``pt_net`` took 4,150 of its
12,875 cells in the same kind of run.

2 Changes
=========

Every change below keeps the specified function. The measured latency stays
at 105 cycles up to commit 998c9c7 and is 107 cycles from commit 0850dfd
(bench run folder build/signoff/toprtl.bench).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Change
   * - 7bab91c
     - ``pt_net``: hidden units j and j+4 share one bias adder and one
       shifter, and the output bias starts the second-layer sum.
   * - 53dc44f
     - ``cand_merge``: tile heads are ranked on quality and row, with the
       lower tile first on a full tie. A candidate keeps seven low bits of
       each hit strip, and the cancel step compares them only between
       candidates whose key strips lie in the same or in adjacent 48-strip
       blocks. Within that reach two hit strips differ by at most 125, and
       beyond it no hit can be shared.
   * - 247e833
     - Data registers behind valid flags (candidate slots, kept candidate,
       held tracks, feature buffer, network operands, sweep row enables) lose
       their synchronous clear.
   * - 412fe4b
     - ``replay``: one enable matrix instead of one per bank. The sweep copies
       it when it takes a crossing, and the next crossing with hits clears it
       only after that take. Each hit sets its row from an eight-bit
       neighbour vector.
   * - d5f284d
     - ``pt_net``: the step group runs as a one-hot count, and the product
       stage carries its accumulate flags, which removes the step dividers
       from the multiplier and accumulator paths.
   * - 5c93487
     - ``cand_merge`` loads its slots from the tiles' output registers, so the
       input stage and the last-slot bypass go. ``track_tx`` keeps 51 bits per
       FIFO entry, since a track word's kind and low twelve bits are constant.
       The key table shares one entry decoder per station.
   * - 24c1f35
     - The feature buffer and the network lanes keep each bend feature as
       its four significant bits.
   * - 998c9c7
     - ``replay`` holds only the bend, theta and fine phi fields of a
       read-back word, the only fields that the features use.
   * - 0850dfd
     - ``readback`` starts its lookups from the hold registers, one cycle
       after the take, and the reset no longer reaches the request selects.
       This is the timing fix of section 3, and it costs two cycles of
       latency, since the track group then starts one link cycle later.

One change was tried and dropped. Gating the lane body registers on a
non-idle kind at the port saves their clock in the idle workload, but the
gated flops then sample the lanes in the same simulation step as the bench
drives them, and ten of the fifteen bench items failed on their first track
word. Storing the key table inverted would remove most of its inverters; it
was not tried, because it hides the stored value from a reader of the RTL.

3 Timing after synthesis
========================

The netlist of build/top_rtl/orfs_0850dfd was timed in OpenSTA with the
functional constraints (constraints/emtf_top/func.sdc) at SS for all three
threshold voltages, with ideal clocks and no wire load. No path fails. The
worst setup slack is +56.7 ps, into the clock gate of the tile root enables.

.. code-block:: text

   u_sweep_ctl/u_root_gate/u_icg/ENA                     56.65
   u_pt_net/g_lane[1].product_high[34]$_DFF_P_/D         84.19
   u_pt_net/g_lane[2].product_high[10]$_DFF_P_/D         87.24

Two earlier states of the RTL failed or came close in the same check. At
commit 247e833 the step dividers of ``pt_net`` gave -50.9 ps into the product
registers and -45.8 ps into the hidden units, fixed by the one-hot step count
(d5f284d). At commit 998c9c7 the readback's key arithmetic had +30 to +50 ps,
starting from the core reset and from the merge's result registers, fixed by
0850dfd. Timing at placement, with wires and the clock tree, was not run
here; the last placement of the top in the flow's own folder predates these
changes.
