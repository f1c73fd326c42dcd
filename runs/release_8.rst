==========================================================
Release run 8: the mended clock stage from empty, again
==========================================================

1 Run
=====

Release run ``release_8`` runs ``make signoff NUM_CORES=12`` in a fresh
clone of cc1fd6c with an empty build folder. Its flow, constraints and RTL
are those of d490d81 and of release run ``release_7`` (run record *Release
run 7: the mended clock stage from empty*), whose build folder was lost
with the machine during its ECO stage. The flow differs from that of
release run ``release_5`` by commit 919fe91, which mends the top's clock
stage and the ECO stage's match of its delay buffers. The run started at
06:34 UTC on 2027-01-01, and the stage markers were written at the
following times (UTC).

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Stage
     - Marker
   * - started
     - 06:34
