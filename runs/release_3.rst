==================================================================
Release run 3, first part: make signoff of fdf0c34, to the route
==================================================================

1 Run
=====

Release run ``release_3`` is ``make signoff NUM_CORES=12`` in a fresh clone
of commit fdf0c34 with an empty build folder, started at 09:28. It rebuilt
the tile to GDS and its views, ran the tile's whole sign-off configuration
and own checks beside the top's flow, and took the top from synthesis
through its detailed route and final stage. It was stopped at 14:13, once
the top's final stage was done and before its ECO stage, because the run
14 sign-off (``emtf_top_14.rst`` section 8) showed that the ECO stage of
fdf0c34 leaves a routing and DRC marker, which 88ec3aa mends. The top's
own sign-off, its own checks and ``--release`` were not run.

2 Results
=========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - tile sign-off
     - SIGNOFF PASS, 28 checks; setup +10.6 ps at SS, hold +0.9 ps at FF,
       5,237 um2 of cells (58.5%); the views are byte-identical to release
       run 2's
   * - tile own checks
     - 12 of 12 pass; they ended at 11:01, during the top's global
       placement
   * - top placement and clock tree
     - ``3_place.odb`` and ``4_cts.odb`` byte-identical to run 14's
   * - top global route
     - the same log as run 14's to the slack (-13.0 ps setup, -8.1 ps hold
       after legalization, flow's view); the database differs from run 14's
       (36 bytes longer), a difference that was not traced
   * - top detailed route
     - markers by pass 28,200, 4,607, 3,596, 109 and 0 in 2 h 9 min, beside
       other jobs; ``5_2_route.odb`` byte-identical to run 14's

.. code-block:: text

   SIGNOFF PASS emtf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   checks: 12 passed, 0 failed
   [INFO DRT-0199]   Number of violations = 0.

3 What follows
==============

The commits after fdf0c34 change the top's ECO stage and the order of the
steps in ``make signoff``, and no input of the tile's stages or of the top's
stages up to its final stage. A ``make signoff`` of a later commit in this
clone takes those stages up by their content keys and starts at the top's
ECO stage; the record of that second part is to say which stages ran at
which commit. No layout picture is given here, since the top's final layout
was not reached.
