==============================================
emtf_top ECO of run 7: timing, clocks and grid
==============================================

1 Run
=====

The ECO stage took the routed database of run ``emtf_top_7`` (commit
f42c8df with the clock stage of 33c68d9) and repaired what its sign-off run
``top.r7`` left open. Every session ran in a copy of run 7's build folder
with the routed tile's views of ``emtf_tile_4``, on eight threads for the
repair and eleven for the last route. The run is called ``emtf_top_7e``.

Sign-off of run 7 had found the following.

.. code-block:: text

   setup/func/SS   -0.070584 ns, u_replay/lookup_slot_q[0] to u_replay/g_lookup[3].address_q[4]; 272 of 25124 endpoints miss
   hold/func/SS    -0.022266 ns, scan_in[43] to u_sweep_ctl/descriptor_number[10]/SI; 2 of 25072 endpoints miss
   port_skew/func/SS/link_clk  0.10906 ns (at most 0.083165), u_track_tx/trk_data[63]/CLK at 0.4555, mean 0.3465
   slew/func/TT    172.95 ps (at most 60), u_link_reset_sync/stage[0]/CLK; 37 of 11296 pins over
   slew/func/SS    28 pins over; worst input609/A 0.3557 ns (at most 0.32)
   drop/VSS        2.5163 % (at most 1.8), 17.6 mV at u_image_1/u_macro

2 Causes
========

The setup misses sat on four groups of paths: the replay's lookup slot to
the key-table address registers (-70.6 ps), the candidate merge's pick key to
its best-four registers (-70.2 ps), and the momentum network's issue and lane
registers (-44.0 ps). On the worst path a BUFx10 drove 76 loads over 40 um,
and the wire to the far OA22 took 150 ps. The slew misses were the same net
at its far end and the port net of ``scan_in[46]``, whose input buffer lies
29 fF of wire away from the pin.

The clock slew came from the clock stage. It hangs each group of ungated flops
on a delay buffer placed at the group's mean position, and one group held the
link reset synchronizer's first stage, 148 um from the other seven flops of
its leaf net. The BUFx2 drove 27 fF of wire, and all eight pins saw 130 to
173 ps of slew at TT.

The track output registers ``trk_data`` are clocked through the output gate,
which hangs on a leaf buffer, and then two more buffer levels. They arrived
about 110 ps after the lane input registers, which make up 251 of the 315
link port registers.

The hold misses were two scan ports whose input delay refers to a register
clocked about 100 ps before the capture flop.

3 Stage
=======

``flow/emtf_top/eco.tcl`` moves the far synchronizer flop to its nearest leaf
net and the output gate one buffer level up the link tree, beside the leaf
buffer that fed it. It then runs repair_design, setup repair with a 20 ps
margin and hold repair with 5 ps, with the extracted parasitics of run 7 at
both corners, and legalizes the new and resized cells with every other cell
locked. ``flow/emtf_top/eco_route.tcl`` routes the result in a session of its
own, and ``flow/emtf_top/eco_grid.tcl`` then reinforces the grid around the
image SRAMs (spec section 10.3).

.. code-block:: text

   [INFO FLW-0940] eco start: setup -70.6 ps, hold -30.6 ps, setup TNS -5492.4 ps
   [INFO FLW-0942] u_link_reset_sync/stage\[0\]$_DFF_PN0_/CLK moves from emtf_clock_delay_net_6114497 to clknet_leaf_27_link_clk, 148.2 um from the next sink
   [INFO FLW-0946] u_track_tx/u_out_gate moves from clknet_leaf_27_link_clk to net14425
   [INFO RSZ-0034] Found 68 slew violations.
   [INFO RSZ-0038] Inserted 22 buffers in 61 nets.
   [INFO RSZ-0051] Resized 1012 instances: 239 up, 0 up match, 0 down, 773 VT
   [INFO RSZ-0043] Swapped pins on 157 instances.
   [INFO RSZ-0049] Cloned 29 instances.
   [INFO FLW-0940] eco after setup repair: setup 8.7 ps, hold -30.6 ps, setup TNS 0.0 ps
   [INFO RSZ-0032] Inserted 48 hold buffers.
   [INFO FLW-0940] eco after hold repair: setup 8.7 ps, hold 5.3 ps, setup TNS 0.0 ps
   [INFO FLW-0947] 976 cells new or resized
   [INFO FLW-0948] 720 nets with changed pins

The figures of the stage are its own, with run 7's extraction on unchanged
nets and estimates on changed ones. Setup repair stopped 11 ps short of its
margin (RSZ-0062).

4 Routes that failed
====================

The first three routes ran in the repair's own session, around run 7's
wires, and none finished.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Route
     - Setting
     - End
   * - 1
     - changed nets unrouted
     - the script passed the iteration limit unexpanded (STA-0574), at once
   * - 2
     - as 1, a new route after DRT-1231 with the named net unrouted
     - DRT-1231 at ``u_pt_net/ram_write_data[22]/SE`` in pass 0, then at
       ``u_cand_merge/g_buffer[0].slot_q[0][31]/SE`` in pass 0 of the next
       route, 15 minutes each; stopped by hand
   * - 3
     - as 2, and every scan-enable net (318) unrouted
     - passes 0 and 1 ended with 16,186 and 3,534 markers, then DRT-1231 at
       ``u_replay/g_key_slot[3].g_key_station[3].g_key_entry[1].key_q[10]/SI``
       in pass 2, after 87 minutes; stopped by hand

Every stop was at a scan pin of a flop that no edit had touched. A route
started again in the same session keeps the stopped route's markers, as the
tile's ECO trials showed (run record *emtf_tile ECO stage*), so the third
route could not have ended clean. The first route had also moved the weight
SRAM's clock pin and one candidate flop, whose delay buffer sat at the mean
of two sinks 100 um apart, so the rule was changed to measure from the nearest
other sink of the net and to leave nets of fewer than three sinks alone.

The fourth route reads the repaired database written ahead of route 3, whose
guides are those of the repair's incremental global route, removes every
signal wire, and routes the whole top from the guides, as the flow's own route
does. Route 3 had also unrouted the scan-enable nets before that database was
written, which the committed stage no longer does. The route removes every
wire anyway, so a database made by the committed stage can differ only in
those nets' guides, which was not checked.

5 Result
========

The fourth route removed 56,864 signal wires and routed the top in 1 h 44 min
on eleven threads (peak 22.5 GB). Its passes ended with 28,463, 4,801, 3,777,
139, 1 and 0 markers, as run 7's own route did. The grid reinforcement then
widened 80 M8 and M9 straps and added 110 M7 strap pieces to VDD and 102 to
VSS, with 1,438 V6 and 3,014 V7 arrays.

The sign-off configuration ran on the result without bench, coverage,
mutants, DRC and LVS (run ``top.r8`` at commit 4a35557, 25 checks, ten
minutes on 14 cores). Routing, the gate-level runs, the RTL check,
equivalence, crossings, power and the static drop pass. ``goals`` reports an
error only because the bench, whose figures it reads, was left out of the
run. The table below compares it with run 7.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 7 (``top.r7``)
     - ECO (``top.r8``)
   * - setup at SS, ``func``
     - -70.6 ps, 272 endpoints, -5.49 ns
     - -96.1 ps, 54 endpoints, -1.69 ns
   * - hold, worst corner
     - -22.3 ps at SS, 2 endpoints
     - +0.2 ps at FF
   * - data slew over 320 ps
     - 28 (SS), 31 (TT), 34 (FF) pins
     - 0 (SS), 7 (TT), 27 (FF) pins
   * - clock slew over 60 ps at TT
     - 37 pins, 173.0 ps
     - 26 pins, 157.1 ps
   * - link port register skew at SS
     - 109.1 ps, 56 registers over 83.2 ps
     - 91.2 ps, 5 registers over
   * - static drop, VDD and VSS
     - 2.11% and 2.52%
     - 1.12% and 1.47%
   * - router markers, routing check
     - 0, pass
     - 0, pass
   * - power at the workload
     - 85.5 mW
     - 85.6 mW

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.096096 ns, u_replay/lookup_slot_q[0] to u_replay/g_lookup[3].address_q[5]; 54 of 25124 endpoints miss, by 1.689 ns in all
   FAIL  clocks       port_skew/func/SS/link_clk: 0.091247 ns (at most 0.083165), u_track_tx/trk_data[63] at 0.4375, mean 0.3463; 5 of 315 port registers over
   FAIL  clocks       slew/func/TT: 157.11 ps (at most 60), g_cand[3].valid_q/CLK; 26 of 11296 pins over
   FAIL  electrical   slew/func/FF: 27 pins over; worst u_replay/_17059_/B1 0.3454 ns (at most 0.32)
   PASS  ir           drop/VSS 1.4707 % (at most 1.8), 10.3 mV at u_image_0/u_macro
   PASS  ir           drop/VDD 1.1203 % (at most 1.8), 7.84 mV at u_image_2/u_macro

Hold and the static drop are closed. The setup miss is the same path as in
run 7 and is worse. Repair had sized the lookup slot's buffer to a BUFx16f
that drives 78 loads, and had estimated its wire. Routed afresh, the wire to
the far OA22 takes 162 ps, so the stage's estimate of +8.7 ps turned into
-96.1 ps, while the other groups of setup paths improved (pick key to best
four from -70.2 to -33.7 ps, the network's lanes from -44.0 to -25.6 ps). The
fanout of the lookup slot, one register bit to every entry compare of the key
table, is set by the RTL and would be mended there, with a copy of the slot
register for each lookup group.

The worst clock slew moved to a delay net that the clock stage placed between
the weight SRAM's clock pin and a candidate flop 100 um apart (section 4), and
the link port skew fell to 5 registers over the bar. Both need buffers or
moved sinks on the clock tree, so a further round means another route of the
whole top, about two hours, which this run did not have.

6 Own checks and decks
======================

DRC and LVS passed on the ECO's GDS in a run of their own (``top.r8d``, 3 of
3 and 7 of 7 items, DRC in 48 minutes), so the M7 straps of the grid step are
clean by the kit's deck.
The project's own checks ran on the netlist and parasitics of ``top.r8``
(``scripts/checks.sh top``), with the results below.

.. code-block:: text

   === scan-top: pass (472 s)
   === reset-top: pass (81 s)
   FAIL: setup func SS: worst slack -0.096 ns
   pass: hold func SS: worst slack 0.007 ns
   FAIL: hold func FF: worst slack -0.007 ns
   pass: hold shift FF: worst slack 0.000 ns
   figure: core_clk func SS insertion delay 351.8 to 589.9 ps, skew 238.1 ps

The scan shift goes through all 51 chains of the ECO's netlist. Flat timing
gives the same setup miss as sign-off, and hold at FF misses by 7.2 ps from
the top's bus-copy registers into ``u_tile_0/hit_row_pin[11]``, a path that
sign-off times through the tile's model and finds met. Run 7 read 6.4 ps on
the same paths. The ECO's hold repair used the tile's model too.

The bench, coverage and mutants were not run at that commit, and
the power step of the own checks (about an hour) was not run on the ECO's
layout, so the power ratios are run 7's. The repair session of the committed stage
(flow/common/eco.tcl, commit 70cc7c8) was run again on run 7's database
and gave the same figures (976 cells new or resized, 720 nets changed, setup
+8.7 ps and hold +5.3 ps by its own estimate). Its route session, with the
router replaced by a stub, found a guide on every net and removed 57,176
wires (312 more than here, the enable nets that route 3 had unrouted). Its
guides were not compared net by net with the database used here.
