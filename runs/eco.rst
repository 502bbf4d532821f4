Kit update ECO
==============

``make eco`` ran the ECO stage (``flow/eco.tcl``) on the closed databases of
commit ``43b0c86``, lane first and then the top with the lane's ECO views.
The stage reads the updated layer RC and dont-use list of ``make
kit-update``, replaces every banned instance, repairs on the new wires,
routes incrementally and writes the GDS. Timing below is the stage's own, at
SS (setup) and FF (hold) on wires extracted with the updated rules.

Banned instances
----------------

``scripts/banned_cells.py`` reads each database against
``flow/banned_cells.txt``. It fails on the closed databases and passes on
the ECO databases (``make check-banned-lane check-banned-top``)::

    banned-cells: FAIL 2000 banned instances of 36 masters in build/ekf_lane/final.def
    banned-cells: FAIL 1077 banned instances of 31 masters in build/ekf_tracker/final.def
    banned-cells: PASS no banned instance in build/ekf_lane_eco/final.def
    banned-cells: PASS no banned instance in build/ekf_tracker_eco/final.def

The top's count is of its own cells. Each of the six lanes holds the lane's
2,000.

.. list-table:: Banned instances replaced, by class
   :header-rows: 1

   * - Class
     - Replacement
     - Lane
     - Top
   * - Smallest SLVT drive
     - the same function in another threshold voltage
     - 1,160
     - 569
   * - Smallest SLVT drive
     - the next drive of the same function
     - 403
     - 80
   * - AOI22
     - AO22 and INV
     - 318
     - 215
   * - OAI22
     - OA22 and INV
     - 113
     - 184
   * - AOI211
     - AO211 and INV
     - 6
     - 29
   * - All
     -
     - 2,000
     - 1,077

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup, closed database on the new wires
     - +20.3 ps
     - +9.2 ps
   * - Setup after replacement, before repair (global route)
     - -109.7 ps
     - -44.1 ps
   * - Setup after the ECO
     - +12.0 ps
     - +20.9 ps
   * - Hold at FF, closed and after the ECO
     - +11.4 ps, +11.0 ps
     - +11.3 ps, +11.0 ps
   * - Cells added, removed, swapped or resized
     - 4,538, 1,999, 8,681
     - 658, 41, 20,211
   * - Cells after the ECO
     - 37,790
     - 65,582
   * - SLVT share after the ECO (limit 25%)
     - 14.1%
     - 7.8%
   * - Router violations, antennas
     - 0, 0
     - 0, 0
   * - Run time of the stage
     - 70 s
     - 53 s

Most of the lane's loss after replacement comes from ``FAx1_ASAP7_75t_SL``,
whose function has one drive only, going to LVT in the derotator's
multipliers. The SLVT share rises because repair then takes SLVT cells of
larger drive for the paths that the swap made late.

The stage checks its own result and fails if a banned cell is left, if the
outline, a pin or a fixed cell (the SRAMs, the lanes) has changed, or if an
unchanged cell has moved.

What was not run
----------------

The lane's ECO database had a whole sign-off run at commit ``e204709``
(``signoff run signoff/ekf_lane_eco.toml --record``)::

    figures: die_area_um2=9765.1 cell_area_um2=5077.3 power_mw=31.695 setup_slack_ns=0.01802 hold_slack_ns=0.010421
    SIGNOFF PASS ekf_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``frozen`` check holds ports, pins, pin order and outline to the closed
lane. The top's ECO database (``signoff/ekf_tracker_eco.toml``) has not had
its whole sign-off yet. A dry run
of the same stage on the previous outline's databases passed the sign-off's
slack, electrical, routing and placement groups on the lane (setup +6.3 ps,
hold +13.1 ps) and slack and electrical on the top (setup +23.6 ps, hold
+12.5 ps). Flat timing, scan shift and the drop of the ECO databases have
not run either.
