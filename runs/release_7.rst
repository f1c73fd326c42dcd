=================================================
Release run 7: the mended clock stage from empty
=================================================

1 Run
=====

Release run ``release_7`` runs ``make signoff NUM_CORES=12`` in a fresh
clone of d490d81 with an empty build folder. Its flow differs from that of
release run ``release_5`` by commit 919fe91, which mends the top's clock
stage and the ECO stage's match of its delay buffers (run record *Release
run 6: the top's clock stage mended for gated and ungated flops*). The tile is rebuilt because the machine came up without the build
cache. The run started at 04:40 UTC on 2026-12-30, and the stage markers
were written at the following times (UTC).

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Stage
     - Marker
   * - started
     - 04:40
