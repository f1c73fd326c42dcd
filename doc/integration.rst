===========================
milo-emtf integration notes
===========================

1 Block
=======

``emtf_top`` is hardened as one block in ASAP7, about 410 x 240 um, with its
signal pins on the west and east edges and its supply from bumps over its
whole area. It contains eight placements of the hardened ``emtf_tile`` and five
SRAM macros. It needs two clocks, two resets and one supply, and has no
analog content, power switches or retention.

2 Views
=======

The Makefile builds the hand-off views of both levels from the final routed
databases.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - View
     - ``emtf_tile``
     - ``emtf_top``
     - Use
   * - GDS
     - yes
     - yes
     - layout
   * - LEF abstract
     - yes
     - yes
     - placement and routing of the block
   * - Liberty timing model
     - SS and FF
     - SS and FF
     - timing of the block's ports
   * - Verilog netlist
     - yes
     - yes
     - simulation, equivalence, timing
   * - SPEF
     - yes
     - yes
     - timing with parasitics
   * - SDC
     - ``func``, ``shift``
     - ``func``, ``shift``
     - constraints by mode
   * - IR-drop maps and power ratios
     -
     - full, partial, idle load
     - supply planning

The SRAM macros have typical-only Liberty views, so timing and power figures
that depend on them are estimates.

3 Clocks
========

``core_clk`` and ``link_clk`` enter as ports. Their periods and uncertainties
are given in the specification, section 2. No phase relation between them is
assumed, but the core clock must run at least twice as fast as the link clock,
as it does when both are derived from the 40.08 MHz bunch-crossing clock as 30
and 15 times its frequency. The block generates no clock. All clock gating is
internal, starting with one root gate per tile in the spine.

In ``shift`` both ports carry the 100 MHz test clock as two unrelated clocks,
with ``scan_en`` held at 1 for the whole shift.

4 Resets
========

``core_rst_n`` and ``link_rst_n`` are active low and independent. Either may
assert and release at any time relative to its clock, because assertion is
asynchronous and release passes a synchronizer inside the block. Each must be
held low for its minimum length (specification, section 8.3) with its clock
running, because the flops behind the synchronizers reset synchronously. The
effect of each reset at the ports is given in the interface specification,
section 6.

5 Pins
======

The block's pins are grouped by edge as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 54 32

   * - Edge
     - Pins
     - Clock
   * - west
     - ``link_lane0`` to ``link_lane3``, ``link_frame``, ``core_clk``,
       ``link_clk``, ``core_rst_n``, ``link_rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - ``link_clk`` for the lanes
   * - east
     - ``trk_data``, ``trk_valid``
     - ``link_clk``

The port budgets, drivers and loads are given in the interface specification,
section 1.2. ``trk_`` has no flow control, so the serializer must take a word
in each link cycle in which ``trk_valid`` is 1.

6 Power hook-up
===============

The block has one supply, VDD and VSS. VDD and VSS bumps alternate at a 50 um
pitch over the whole block, tiles included, and land on the top's M9 straps.
M8 and M9 carry power only. The top's M7 straps feed the tiles' M6 strap pins
and the spine grid, and the SRAM macros take their supply on M4 from the
spine grid. The static IR-drop limit of 3% at 1.25 times full-load power is
shared between the levels as given in the specification, section 10.3. The
chip's bump and package drop must be budgeted outside that limit.

7 Test access
=============

Scan is full. The chains are listed in the interface specification, section
1.1. Each chain stays within one clock domain and shifts on that domain's
clock port. The reset synchronizers are not on the chains.
