==============================================
emtf_tile ECO stage on the signed-off database
==============================================

1 Run
=====

The ECO stage (``flow/emtf_tile/eco.tcl``, make target ``eco-tile``) was run
on the routed database of run ``emtf_tile_4`` in a copy of that run's build
folder (/var/cache/milo-emtf/h_tile/eco), with the scripts of commit 59f4f7f
and then 3b0dd41, on seven threads. The signed-off results were not touched. The stage loads ``6_final.odb`` with
extracted parasitics at both corners, repairs slew, setup and hold, legalizes
the new cells with every other cell locked, removes the wires of the nets it
changed and routes them again.

The ECO stage has still not written a routed result. Each of its routes in
this run was stopped at the 15 GB that the tile may take while the top's
runs go on beside it, and no sign-off run could be made on an ECO result.
The final tile does not need the ECO (section 5).

2 Repair
========

Before any change the stage read the sign-off figures of run 4, so its
constraints and parasitics agree with sign-off.

.. code-block:: text

   worst slack max 19.8
   worst slack min 4.9
   tns max 0.0
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 71 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 71 hold buffers.

The hold endpoints are the 71 below the flow's 10 ps margin
(``HOLD_SLACK_MARGIN``), the worst of them on scan inputs of the ``u_halo``
delay lines. That margin already makes the stage repair a few dozen
endpoints, so no raised margin was needed to test it. The repair's own
estimate of the worst hold slack rose from 4.9 ps to 10.0 ps, on new nets
that have no extracted parasitics yet. Legalization moved only the 74 new
cells (7.2 um at most), and the repair was the same in every run.

3 Route
=======

Three routes were run. Route A (59f4f7f) repeats the earlier trial with its rule that
removes the wires of every net within 2 um of a new cell. Route B uses the
rule of commit 3b0dd41, which removes the wires of the nets whose pins
changed and of the nets of the cells beside each new cell in its own row.
Route C routes the signed-off database again with no change, for one pass.

The following table gives the figures of the three routes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - A (2 um rule)
     - B (row rule)
     - C (no change)
   * - Nets without wires
     - 7,459
     - 819 (148 changed, 671 beside)
     - 0
   * - Pin access
     - 2 min 25 s
     - 2 min 43 s
     - 5 min 33 s
   * - Markers after pass 1
     - 14,811 (19 min)
     - 3,704 (13 min)
     - stopped in pass 1
   * - Markers in pass 2
     - not reached
     - 2,260 at 60% (16 min)
     - not reached
   * - Memory at the stop
     - 14.5 GB
     - 15.0 GB
     - 11.4 GB
   * - End
     - stopped by the run's memory guard
     - stopped at the memory limit
     - ``DRT-1231`` after 4 min

Route C stopped on a pin of a flop far from any change.

.. code-block:: text

   [ERROR DRT-1231] Pin u_cfg/g_mask_station\[2\].g_mask_word\[0\].word\[13\]$_DFF_P_/SE does not have access point

A first start of route B with the allocator held to two arenas spent 66
minutes of processor time in pin access, against 19 minutes normally, and
was stopped.

4 Cause
=======

The trial's 2,424 markers were not a route that grew. Its passes fell from
14,811 to 2,424, as run 4's full route fell from 18,385 to 3,613, and it was
stopped in its third pass. The 2 um rule had left 7,459 nets, a fifth of the
tile's 37,595, without wires. The margin reaches seven rows above and below
every new cell, so the router had to rebuild the wiring of 74 whole
neighbourhoods. Those nets had 38,243 pins in all. Of the nets, 371 were clock
nets and 272 had more than 20 pins. The row rule takes 706 nets beside the new
cells, of which 62 are clock nets and 65 have more than 20 pins (both sets
counted by a scratch session of the stage on the same repair).

The router keeps the wires of untouched nets. A scratch route of the flow's
small example design showed it: routed again unchanged, 435 of its 441 nets
kept their wires, and with the wires of every twentieth net removed the route
ended with no marker, also when a second detailed route followed in the same
session. On the tile the row rule cut the nets to route by nine tenths and
the first-pass markers by three quarters.

Memory does not fall with the number of nets to route. The router's first
pass reached 14 GB in routes A and B alike. The ECO session also holds both
corners' libraries and parasitics, 2.4 GB before the router starts against
1.1 GB in the flow's route stage, and run 4's route stage alone peaked at
13.8 GB. A route inside the ECO session on seven threads therefore comes to
15 GB, however small the edit. The fallback of the trial's script, which
routed every net again, needs as much, so it was removed.

``DRT-1231`` does not come from the new cells. Route C met it on the
unchanged database. The pin's net (``net2964``, a scan-enable branch of 26
pins) was among the nets routed again in routes A and B, which went past the
point where route C stopped. A pin whose net keeps the router's own earlier
wire can therefore stop a route, and the row rule avoids that only where the
net happens to touch a new cell's row.

5 Need for the ECO
==================

The final tile is signed off (run 4) with +19.8 ps of setup slack and +4.9 ps
of hold slack. The ECO would add 74 cells for hold margin alone, taking the
repair's estimate of the worst hold slack to 10 ps, and gains nothing that a
check or a target of the tile asks for. It is not applied, and the database
of run 4 stays the hand-off. Hold inside the tile loses 4 to 6 ps in flat
timing at the top, so the ECO may be wanted once the top's flat timing passes
otherwise.

6 Not checked
=============

No routed ECO result exists, so the whole sign-off configuration was not run
on one and there are no sign-off figures after the ECO. The hold slack after
repair is the repair's estimate, not an extracted figure. The stage's antenna
repair and its second route were not reached. Route B was not run past its
second pass, so it is not known whether the row rule meets ``DRT-1231`` or
ends without markers. A route in a session of its own, without the timing
data, and with fewer threads was not tried.
