Project checks
==============

The sign-off command does not measure these targets, so the project's own
scripts do. ``make checks`` runs the first six on the routed databases,
``make checks-eco`` runs them on the ECO's databases, and ``make signoff``
runs them all on both. Each was seen to fail once on a bad input,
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
   * - ``make check-banned-lane``, ``make check-banned-top``
       (``scripts/banned_cells.py``)
     - no instance of a cell that the kit update bans, in the ECO databases
     - the closed databases (``FAIL 2000 banned instances of 36 masters``
       in the lane), and ``tests/cases/banned_one.def``, which holds one
       ``AOI22xp5_ASAP7_75t_R``

A check that can't run fails: a missing netlist, report or figure, a crash
or an unparsed line ends each of these scripts with a non-zero status.

Results at 844543f
------------------

All pass on the routed databases of commit ``844543f``::

    flat: SS func: setup WNS 14.3 ps, hold WNS 28.5 ps
    flat: top skew 31.8 ps over 7563 registers, mean arrival 438.3 ps
    flat: g_lane[0].u_lane insertion 183.5 ps, skew 11.9 ps over 3151 registers
    flat: boundary skew 30.3 ps over 26834 register pairs
    flat: port registers within 11.0 ps of the top's mean over 360
    flat: FF func: setup WNS 287.6 ps, hold WNS 10.9 ps, top skew 24.7 ps, boundary skew 26.3 ps
    flat-timing: 0 of 4 sessions failed
    scan-flush ekf_lane: PASS, 2 chains, longest 1576
    scan-flush ekf_tracker: PASS, 14 chains, longest 3782
    reset-x: PASS
    slvt: lane 6.4%, top 1.5% of the routed cells
    check-floorplan: lane 32 passed (53.7% of a 111.456 x 85.860 um core), top 22 passed
    ir-budget: lane and top together 1.73% within 3.00%

The lanes' insertion is 183 to 188 ps at SS and 111 to 115 ps at FF. The
flat runs of the first routed top of the new outline had failed on skew
(66.0 ps in the top, 52.2 ps across a boundary), before the built tree was
evened out on placement wires (``runs/outline.rst``).

The release run at commit ``fad0246`` (``runs/release.rst``) ran every check
again on a clean build, with the same figures, and ran them on the ECO
databases too (``make checks-eco``, ``make ir-budget-eco``), where all pass;
those figures are in ``runs/eco.rst``.
