==========================================================
emtf_top run 5: gate-level and RTL mismatch of the netlist
==========================================================

1 Failure
=========

The whole sign-off run of top run 5 (``top.full``, commit 62ce53c) failed
the gate-level runs and the RTL check of the final netlist, while
equivalence between the synthesized and the final netlist passed with
``scan_en`` at 0.

.. code-block:: text

   FAIL  gatesim      11 of 22 items passed (every run on the final netlist but one seed of idle)
   FAIL  rtl          1487 of 10404 registers' next states differ from the RTL
         12 of 2475 macro inputs differ from the RTL: u_image_2.u_macro/waddr_in[0] ...

The failure has three separate causes, and none of them is a change of
function made by the back end. The clock stage is not involved.

2 Stages
========

The saved database of each stage of run 5 was given to ``--only rtl,gatesim``
as the layout, one stage at a time, on four threads. The synthesized
netlist itself cannot be given to the RTL check, which needs a database
("the configuration has no files.odb"), so the database read from it by the
synthesis stage (``1_synth.odb``) stands for it. The table lists each stage
with the RTL check's register figure and the gate-level items passed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Stage database
     - RTL check, registers
     - Gate-level items passed
   * - ``1_synth``
     - 1,479 of 10,409 differ, 12 macro pins
     - 22 of 22
   * - ``2_1_floorplan`` (scan swap)
     - 1,484 of 10,419 differ, 12 macro pins
     - 11 of 22
   * - ``3_place`` (scan stitch)
     - 1,487 of 10,404 differ, 12 macro pins
     - 12 of 22
   * - ``6_final`` (run ``top.full``)
     - 1,487 of 10,404 differ, 12 macro pins
     - 11 of 22

``4_cts`` and ``5_route`` were not given to the command. Their connectivity
was read instead. Every flop, clock gate, tile and SRAM input pin was
traced back through buffers and inverters to its first logic driver or port
in each database. From ``3_place`` to ``4_cts`` and ``6_final`` none of the
46,556 pins changes its source, so the root gates and SRAM clock pins that
the clock stage reconnects end on the sources they had. From
``2_1_floorplan`` to ``3_place`` only the scan inputs change (the stitch),
which both checks hold idle with ``scan_en`` at 0, and no pin moves between
a tie cell and logic at any stage. From ``1_synth`` to
``2_1_floorplan`` only the scan enables are added and 37 flops are removed by
the floorplan stage's dead-logic pass, each of which feeds only its own
input. The flat netlists that the gate-level check builds from the
synthesized netlist and from the final layout were compared cell by cell:
every register's data and clock cone, every clock gate and every tile and
SRAM pin has the same cells with the same functions.

3 Register names and the RTL check
==================================

As its points show, the RTL check pairs registers of the same name before
it proves them. Synthesis
merges the write ports of the candidate merge's zone buffer
(``candidate_t slot_q [TILES]``, eight elements of 58 bits) into wide words,
so its flops are named ``slot_q[0][0]`` to ``slot_q[0][231]`` and
``slot_q[1][0]`` to ``slot_q[1][231]``. The netlist's ``slot_q[1][k]`` holds
bit k of element 4 and is paired with the RTL's ``slot_q[1][k]``, which is
element 1. The check's points of ``1_synth`` show exactly this for each of
the four buffers.

.. code-block:: text

   58  differs registers u_cand_merge.g_buffer[0].slot_q[1][0..57]
   58  only in the RTL: u_cand_merge.g_buffer[0].slot_q[4][0..57]
   58  only in the final netlist: u_cand_merge.g_buffer[0].slot_q[0][58..115]

The registers that read the wrongly paired ones cannot be proved and are
listed as unmatched. The ring controller's write pointers
(``u_ring_ctl.pointer_q``) are merged the same way, which gives the 12
write-address pins of ``u_image_1`` and ``u_image_2``.

The synthesis hook ``flow/emtf_top/synth.tcl`` now maps register arrays to
flops one element at a time, before the memory passes merge them
(``memory_collect`` and ``memory_map``). Synthesis then names the flops
``slot_q[0][0]`` to ``slot_q[7][57]``, with the same 10,761 flops as before.
On the database of that synthesis the RTL check passes: 10,720 of 10,778
registers are proved, 58 accumulator bits rest on 64 random runs of 20,000
cycles with no difference, and 2,475 of 2,475 macro inputs are proved.

4 Input race in the gate-level runs
===================================

The bench drives ``link_lane0`` to ``link_lane3`` and ``link_frame`` with
nonblocking assignments right after ``@(posedge link_clk)``. By the language
standard every flop sampling on that edge takes the old values. The
simulator used by the gate-level check gives a flop the new value instead,
as the following case shows (a flop on the port's clock, a value driven with
``<=`` at its edge, read 100 ps later).

.. code-block:: text

   verilator --timing --binary (flags of the gate-level build)   q=1 (new value)
   iverilog -g2012                                                  q=0 (old value)

In the synthesized netlist every link flop takes the new value at that
edge, so the whole link side moves by one cycle together and the bench
still passes. In
the netlists from ``2_1_floorplan`` on, the ring controller's frame flop
(``u_ring_ctl.frame_q``, data through one gate with the link reset) takes the
old value while the lane word flops on the same clock net take the new one.
The waveform of ``test=latency`` from the all-ones start shows it.

.. code-block:: text

   synthesized netlist   link_frame rises 28,356 ps   frame_q rises 28,356 ps   body_q follows lanes at 53,306 ps
   final netlist         link_frame rises 28,356 ps   frame_q rises 30,019 ps   body_q follows lanes at 53,306 ps

The frame mark then lags the hit words by one link cycle, the crossings are
cut in the wrong place and the track words are wrong in every run. Which
flops take which value depends on the order of the cells in the netlist,
which the scan swap changes. With the stimulus driven 100 ps after the edge
(a scratch copy of the bench, ``<= #0.1``), the final netlist of run 5
passes all eleven runs from the all-ones start and from seeds 1 and 3, and
the synthesized netlist passes all 44.

5 Power-up state of the track output gate
=========================================

The remaining failures come from random starts only (seed 2 of every run on
the final netlist with the delayed stimulus, and seed 2 of ``idle`` in run
``top.full``).

.. code-block:: text

   BENCH FAIL idle: trk_data a626eb566bac4006 without trk_valid at 1.986 ns

The output flops of ``trk_data`` sit behind ``u_track_tx.u_out_gate``, whose
enable is ``emit || trk_valid || link_gate_open``. ``link_gate_open`` is an
unreset register copy of ``link_reset``. From a start in which all three
are 0, the gate stays shut at the first link edge of the reset and
``trk_data`` keeps its power-up value until the second edge, whereas the
interface specification (section 6.1) has it 0 from the first rising edge
after ``link_rst_n`` falls. The synthesized netlist fails the same way from
other starts (seeds 12 and 14 of ``idle``, 13 of 15 seeds pass), so the
back end does not cause it. Which seeds hit it depends on each netlist's
order of variables.

6 Fixes
=======

The following changes are proposed. They were applied in scratch copies of
commit 59f4f7f for the runs of section 7, and not in the checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``flow/emtf_top/synth.tcl``
     - ``memory_collect`` and ``memory_map`` at the end of the hook, so that
       register arrays keep the RTL's element names
   * - ``tb/emtf_top_tb.sv``, stimulus loop and drain
     - lane and frame words driven at the falling edge of ``link_clk``
       before the rising edge that takes them, and ``line_time`` stamped at
       that rising edge
   * - ``rtl/track_tx.sv``, ``u_out_gate``
     - enable ``emit || trk_valid || link_gate_open || link_reset``

The bench change keeps the edge at which each word is taken. A first try
that drove the words 0.75 ns after the rising edge, so that they were taken
one link cycle later, failed 10 of the bench's 15 runs on the RTL: the first
track word came out at 432.5 ns with its crossing number one higher
(``401417992137e000`` against ``400417992137e000``), and most runs ended at
the watchdog. The expected words therefore hold only for the edge that the
simulator uses today, which a simulator that follows the standard would not
use.

7 Result
========

Synthesis, floorplan and placement were run again from the scratch copies
on four threads, with the flow's check after detailed placement left out as
in runs 3 to 5 (it stops on the two asynchronous reset ports, FLW-0905). The
table compares the run-5 netlist with the rebuilt ones.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Database and fixes
     - RTL check
     - Gate-level items passed
   * - Run 5 ``6_final``, none
     - 1,487 of 10,404 registers differ
     - 11 of 22
   * - Synthesis fix, ``1_synth``
     - passes
     - 22 of 22
   * - Synthesis fix, ``3_place``
     - passes
     - 11 of 22
   * - All three fixes, ``3_place``
     - passes
     - 22 of 22

Where the RTL check passes, 10,720 of 10,778 registers are proved and the 58
accumulator bits rest on random runs without a difference. With only the
synthesis fix, placement brings back the input race (the all-ones start and
seed 3 give the wrong word ``40040001a074b000``) and the power-up failure
(seeds 1 and 2). With all three fixes, the bench passes its 15 runs on the
RTL (30 cycles a crossing, latency 107 cycles, as before), and the placed
netlist passes 30 of 30 further seeds of ``idle`` and 5 of 5 of ``latency``.
The remaining failure of both checks is the pending rows, which have nothing
left under them.

.. code-block:: text

   FAIL  rtl          7 of 8 items passed
         fail pending/*: nothing fails under the pending row emtf_top:rtl: remove the row
   FAIL  gatesim      22 of 23 items passed
         fail pending/*: nothing fails under the pending row emtf_top:gatesim: remove the row

8 Not checked
=============

``4_cts`` and ``5_route`` of run 5 were not given to the command, since the
failure was already present before them and their connectivity equals that
of ``3_place``. The fixes were run through placement only: the clock stage,
route and finish of the rebuilt netlist, equivalence, coverage and mutants
were not run. They were made on commit 59f4f7f, and the RTL and bench of
the checkout have moved since. The mixed sampling of section 4 was read in
the full netlist only: small cases with one or two gates between the port
and the flop did not reproduce it. The bench was not run in a simulator
other than the one of the sign-off command.
