===================================
emtf_top run 3: the fixed placement
===================================

1 Run
=====

Run 3 took the top from synthesis to detailed placement through the make
targets (make place-top, checkout of commit 6b65ce1, four threads), with the
floorplan that places the macros on their pin tracks and the flow
constraints that bound the scan enable by the shift period. It used the
same provisional tile views as run 2 and, as before, detailed placement ran
without the flow's check on the two asynchronous reset ports. Synthesis of
the RTL in the checkout gave 44,221 cells without buffers and ties, and the
scan stitch a core chain of 9,740 flops and a link chain of 984.

2 Result
========

Placement met setup at SS with ideal clocks over all paths
(build/flow/emtf_top/paths_place3.log).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 2
     - Run 3
   * - Worst setup slack, SS
     - -35.3 ps
     - +14.1 ps
   * - Total negative setup slack
     - -982 ps
     - 0
   * - Worst hold slack
     - -12.0 ps
     - -12.0 ps

3 Not checked
=============

The run stopped at placement by intent. The clock tree, routing, GDS and
sign-off were not run on it. A clock-tree run started afterwards rebuilt from
synthesis, because the RTL had changed, and was stopped in global placement,
so run 3's placed database no longer exists; its timing report does.
