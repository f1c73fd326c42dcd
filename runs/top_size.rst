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
   * - after (commit 2392b41)
     - 44,294
     - 10,765
     - build/top_rtl/orfs_final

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
     - 13,411
     - 4,805
     - 4,394
   * - ``pt_net``
     - 16,244
     - 13,868
     - 1,600
     - 1,564
   * - ``cand_merge``
     - 16,236
     - 9,214
     - 3,421
     - 2,369
   * - ``readback``
     - 2,772
     - 2,515
     - 684
     - 598
   * - ``track_tx``
     - 1,795
     - 1,073
     - 609
     - 489
   * - ``config_rx``
     - 1,565
     - 1,387
     - 477
     - 477
   * - ``sweep_ctl``
     - 1,407
     - 1,158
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

A unit whose RTL did not change moves by up to about 700 cells between runs
(``replay`` gave 13,186, 13,945 and 13,411 cells for the same RTL at commits
45adfdf, 11bb905 and 2392b41), so smaller differences are not significant. The
RTL of commit 01b0718 synthesized flat (``SYNTH_HIERARCHICAL=0`` on the
command line, build/top_rtl/orfs_flat) gives 45,559 cells against 49,683
hierarchical. Most of that difference is inverters. The kit's plain flop has
only an inverted output, and a flop whose output feeds a multiplexer or leaves
its unit keeps an inverter behind it (4,276 inverters in the netlist of
build/top_rtl/orfs_final).

The aim of about 34,000 cells is not reached. The key table holds 3,360
flops and 240 clock gates, and the twelve multiply-accumulators of ``pt_net``
took 4,150 of its 12,875 cells in a private synthesis of that unit alone
(Yosys and ABC, without the flow's scripts).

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
       It costs two cycles of latency, since the track group then starts one
       link cycle later.
   * - c4da206
     - ``pt_net`` flags the first-layer steps and steps 28 and 29 in its
       issue registers.
   * - 45adfdf
     - The readback names the crossing's slot from its hold register, a
       cycle before the first request, and ``replay`` selects the key table
       with a one-hot copy of it as an AND-OR. This form also maps far
       smaller than the indexed read (``replay`` 17,045 to 13,186 cells).
   * - 11bb905
     - ``pt_net`` writes every sum to the accumulator, and a hidden unit
       copies it a cycle later.
   * - 2f93c0a
     - ``pt_net`` forms the ReLU, output shift and track word once, from the
       lane that finishes, since the lanes finish on consecutive cycles.
   * - 2392b41
     - The FIFO heads of ``track_tx`` and ``config_rx`` and the readback's
       reads of its held tracks are one-hot AND-OR selects.

One change was tried and dropped. Gating the lane body registers on a
non-idle kind at the port saves their clock in the idle workload, but the
gated flops then sample the lanes in the same simulation step as the bench
drives them, and ten of the fifteen bench items failed on their first track
word.

3 Timing
========

The netlist of build/top_rtl/orfs_final was timed in OpenSTA with the
functional constraints (constraints/emtf_top/func.sdc) at SS for all three
threshold voltages, with ideal clocks and no wire load. No path fails, and
the worst setup slack is +88.1 ps.

.. code-block:: text

   u_pt_net/g_lane[0].acc[18]$_DFF_P_/D         88.08
   u_replay/matrix_q[151]$_SDFF_PP0_/D          95.24
   u_sweep_ctl/u_root_gate/u_icg/ENA           100.81

The flow's own placement of the top, from RTL of about commit 01b0718 (its
run folder build/flow/emtf_top, read in OpenROAD with placement parasitics),
had a worst setup slack of -35.3 ps. The two worst paths were the readback's
slot register through its fanout tree into the key table's slot multiplexer
(-35.3 ps) and the step compares of ``pt_net`` into its operand selects
(-34.7 ps). Commits 45adfdf and c4da206 take both apart. The same check after
synthesis gave -50.9 ps at commit 247e833 (step dividers of ``pt_net``),
+30 ps at commit 998c9c7 (the readback's key arithmetic) and -23 ps at
commit 45adfdf (the adder into the hidden registers), each fixed by the next
change in the table.

A trial placement of commit 9415338 was run with the project flow and
NUM_CORES=2 (build/top_rtl/orfs, tile views from the flow's provisional
set), after removing from the synthesized netlist a parameter that the front
end had written on the tile instances and that the netlist reader refuses.
Its global placement with resizing, timed at SS with placement
parasitics and ideal clocks, has no failing path. The worst setup slack is
+7.1 ps and the total negative slack is 0.

.. code-block:: text

   worst slack max 7.14
   tns max 0.00
   u_readback/rb_tile[6]$_DFFE_PP_/D                     782.56  775.42   7.14 (MET)
   u_pt_net/g_lane[0].g_hidden[1].hidden_q[4]$_DFF_P_/D  777.67  764.19  13.48 (MET)

Its worst path ran from the feature-buffer state through the take decision
into the held-track select, which commit 12e6099 removes; that commit was
not placed again. The run stopped after detailed placement, when the flow's
own placement checks reported two input ports without an input delay, so no
detailed-placement database was written. Clock tree and routing were not run
here.
