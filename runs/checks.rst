Project checks
==============

The sign-off command does not measure these targets, so the project's own
scripts do. ``make checks`` runs the first six on the routed databases, and
``make signoff`` runs them all. Each was seen to fail once on a bad input,
as listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Seen to fail on
   * - ``make flat-timing`` (``flow/flat_timing.tcl``)
     - setup and hold across the hierarchy at SS and FF in both modes, lane
       insertion at most 200 ps at SS, skew at most 40 ps inside a level and
       50 ps across a lane boundary, port registers within 30 ps of the
       top's mean arrival
     - the first routed top, whose register skew was 59.6 ps at SS
       (``flat: FAIL SS func: top skew 59.6 ps``), see ``runs/top_route.rst``
   * - ``make scan-flush-lane``, ``make scan-flush-top``
       (``scripts/scan_flush.py``)
     - every chain of both routed netlists shifts a pattern end to end
     - a lane netlist with one scan input cut in chain 0
       (``ERROR chain 0: traced (1576, 0), shifted (1099, 1)``)
   * - ``make reset-x`` (``tests/reset/reset_x_tb.sv``)
     - no control output is unknown after reset, in a four-state simulation
       from an unknown start
     - a top whose ``ready`` register lost its reset
       (``reset-x: FAIL, 9 errors``)
   * - ``make slvt-lane``, ``make slvt-top`` (``scripts/slvt_share.py``)
     - SLVT at most 25% of the cells at each level
     - a lane netlist with every cell swapped to SLVT
       (``SLVT is 100.0% of the cells, over 25%``)
   * - ``make check-floorplan`` (``scripts/check_floorplan.py``)
     - placed lane utilization, plain channels at most 12 um, scan chains
       balanced and reaching their lanes
     - settings with 14 um channels (``21 passed, 1 failed``)
   * - ``make ir-budget`` (``scripts/ir_budget.py``)
     - the lane's and the top's static drops, read from their sign-off
       reports, within 0.75%, 2.25% and 3% together
     - a report with a lane drop of 0.9% (``ir-budget: FAIL 1``), and a
       missing report (``can't read``)

A check that can't run fails: a missing netlist, report or figure, a crash
or an unparsed line ends each of these scripts with a non-zero status.
