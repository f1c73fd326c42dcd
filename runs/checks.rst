==============================================
Own checks on the final layout of the tile
==============================================

1 Run
=====

The project's own checks (``make checks CHECKS_LEVEL=tile``, which runs
``scripts/checks.sh tile``) were run on the final results of run
``emtf_tile_4`` (RTL 5998d79, routed with no router marker): its final
netlist, database and SPEF, its floorplan database and its slow timing model.
The run folder is build/signoff/checks.tile. The single SPEF of the run was
read for every corner. The top's final layout did not exist yet, so the
top-level checks (scan shift and reset of the top, flat timing, the power
ratios, the IR maps, clock gating and the SLVT share) were not run on a
layout. They remain in signoff/pending.

2 Results
=========

Every tile-level check passed, and each spoiled input failed its check with
the expected line. The results are given below.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Check
     - Figure
     - Spoiled input
   * - scan shift
     - five chains of 1,034 to 1,035 flops, all 5,172 scan flops
     - one flop bypassed, fails
   * - four-state reset (Icarus)
     - three control outputs known after reset
     - reset pins tied off, fails
   * - starting utilization
     - 53.9% against 54%, final 59.0% (fill and taps left out)
     - three quarters of the cells removed, fails at 13.5%
   * - insertion delay
     - 330.2 ps at SS, equal to the timing model's 330.2 ps, skew 65.1 ps
     - model at ten times its value, fails

.. code-block:: text

   pass: the chains shift through all 5172 scan flops
   pass: every control output is known after reset (3 signals)
   pass: starting utilization 53.9% against 54%
   pass: tile insertion delay 330.2 ps against 330.2 ps in its timing model (0.0%, at most 5%)
   checks: 12 passed, 0 failed

3 Insertion delay against the timing model
==========================================

The top's clock tree places each root gate from the insertion delay in the
tile's slow timing model, so the check compares the two. The first trial on
the tile of run ``emtf_tile_3`` read 297.0 ps against 282.8 ps, exactly the
5% late derate. The timing model is written without derates, so the check now
removes them before it reads the latency, and the tile of run ``emtf_tile_4``
agrees within 0.1 ps.

4 Not checked
=============

Nothing at the top level ran on a final layout. The specification sets no
utilization for the top, so its check gives figures only. The skew across
both levels is read by the flat timing run, which fails when it cannot read a
clock's latency. No limit on that skew exists in the specification, so it is
reported rather than judged.

4 Top
=====

``scripts/checks.sh top`` was run on the final results of run ``emtf_top_5``
(the sign-off run's netlists and parasitics, build/signoff/checks.top of the
sign-off folder /var/cache/milo-emtf/runs/topso), with the tile of run
``emtf_tile_4`` in each tile instance. The results are given below.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Check
     - Figure
     - Result
   * - scan shift
     - 42 chains, all 52,100 scan flops, 10,852 shift cycles
     - pass
   * - four-state reset (Icarus)
     - control outputs known after reset
     - pass
   * - utilization
     - reported only, as the specification sets none for the top
     - pass
   * - clock gating
     - 99.1% of flops behind clock gates (51,616 of 52,104), 85.7% behind two
       or more, one root gate per tile
     - pass
   * - SLVT share
     - 24.8% of cells (87,676 of 353,459)
     - pass
   * - flat timing
     - setup -265 ps and hold -161 ps in func at SS, hold -119 ps in shift at
       SS, -106 ps in func and -87 ps in shift at FF; core_clk skew 203 ps
       at SS
     - fail

The top's tree of this run had no timing repair, so the flat-timing misses
are expected (runs/emtf_top_5.rst). The full-load run of the power script read 57.1 mW of standard-cell
power and IR maps of 2.06% (VDD) and 2.38% (VSS) for the top, against its
1.8% share, and 0.38% and 0.37% for ``u_tile_7``. Its activity comes from the
final netlist, whose bench runs fail in sign-off's gate-level check
(runs/emtf_top_5.rst), so these figures are not trusted. The partial and idle
runs, and with them the power ratios and the idle SRAM enables, had not
finished when this record was written.
