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

Sign-off of the ECO databases
-----------------------------

Both ECO databases had whole sign-off runs in the release run at commit
``fad0246`` (``runs/release.rst``), lane first, on a clean build::

    ekf_lane_eco
    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            drop/VSS: 0.50671 % (at most 0.75), 3.55 mV
    figures: die_area_um2=9765.1 cell_area_um2=5077.3 power_mw=31.695 setup_slack_ns=0.01802 hold_slack_ns=0.010421
    SIGNOFF PASS ekf_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    ekf_tracker_eco
    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.1921 % (at most 2.25), 8.34 mV at g_lane[2].u_lane (294.192, 53.46)
            drop/VSS: 1.215 % (at most 2.25), 8.51 mV at g_lane[5].u_lane (808.272, 53.46)
    PASS  levels       1 of 1 items passed
            ekf_lane: build/signoff/ekf_lane_eco/report.json says PASS
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    figures: die_area_um2=1.0795e+05 cell_area_um2=9346 power_mw=195.48 setup_slack_ns=0.027466 hold_slack_ns=0.011118
    SIGNOFF OPEN ekf_tracker_eco (not signed off): 29 passed; open: mutants

The lane's ECO is signed off. The top's ECO passes every check but
mutants, which are the first closed top's: the ECO changes no RTL and no
bench, so the draw and its five survivors are the same, and the row
``ekf_tracker_eco:mutants:all`` in ``signoff/pending`` gives the reason.
Both ``frozen`` checks hold ports, pins, pin order and outline to the first
closed databases with no change.

The ``[[retimed]]`` entry of the ECO lane's configuration names a naming
mismatch, not retiming (synthesis and the RTL comparison's reader name the
contribution's product-array registers differently), and it is kept with
its reason because the lane is not synthesized again in this release
(design review, row I2).

The routed pictures of the ECO databases are ``runs/lane_eco_route.png``
and ``runs/top_eco_route.png``.

An earlier whole run of the top's ECO, on the working build at commit
``c84ede0``, failed ``levels`` (``no run of its own has judged this GDS``):
``make eco`` had rewritten the lane ECO's GDS after the lane's ECO sign-off,
because that GDS was first written before the GDS merge dropped its time
stamps. Without a matching lane run the top counted no power for the
lanes, and read 5.3 mW and a drop of 0.39%. Its slack (+27.5 ps, +11.1 ps)
equals the release run's. The release run, which signs off the lane before
the top on one build, passed ``levels``.

Project checks on the ECO databases
-----------------------------------

``make checks-eco`` runs the project checks on the ECO databases, in
``build/checks_eco``. In the release run (and, with the same figures, on the
working build at commit ``2f63a1e``)::

    flat: SS func: setup WNS 12.1 ps, hold WNS 23.8 ps
    flat: top skew 33.6 ps over 7563 registers, mean arrival 446.2 ps
    flat: g_lane[0].u_lane insertion 185.6 ps, skew 11.8 ps over 3151 registers
    flat: boundary skew 31.3 ps over 26834 register pairs
    flat: port registers within 12.2 ps of the top's mean over 360
    flat: FF func: setup WNS 283.2 ps, hold WNS 11.0 ps, top skew 26.6 ps, boundary skew 27.3 ps
    flat-timing: 0 of 4 sessions failed
    slvt ekf_lane: PASS (14.1%), slvt ekf_tracker: PASS (7.8%)
    reset-x: PASS
    scan-flush ekf_lane: PASS, 2 chains, longest 1576
    scan-flush ekf_tracker: PASS, 14 chains, longest 3782
    ir-budget: ekf_lane 0.51%, ekf_tracker 1.22%, together 1.72% within 3.00%

The lanes' insertion is 185.4 to 190.7 ps at SS and 112.6 to 116.6 ps at
FF. The four-state reset simulation runs on the RTL, which the ECO leaves
as it is; the gate-level view of the ECO is checked by the sign-off's
``gatesim`` and ``equiv`` and by the scan flush.

First closed against ECO
------------------------

Sign-off figures come from the release run's four whole runs, and flat
figures from ``make checks`` and ``make checks-eco`` in the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, first closed
     - Lane, ECO
     - Top, first closed
     - Top, ECO
   * - Sign-off verdict
     - PASS
     - PASS
     - OPEN (mutants)
     - OPEN (mutants)
   * - Setup slack at SS (sign-off)
     - +26.0 ps
     - +18.0 ps
     - +19.0 ps
     - +27.5 ps
   * - Hold slack at FF (sign-off)
     - +10.8 ps
     - +10.4 ps
     - +9.7 ps
     - +11.1 ps
   * - Clock latency, skew (sign-off, SS)
     - 205.9 ps, 12.3 ps
     - 208.8 ps, 12.9 ps
     - 437.1 ps, 38.0 ps
     - 444.2 ps, 39.6 ps
   * - Flat setup at SS, hold at FF (both levels)
     - +14.3 ps, +10.9 ps
     - +12.1 ps, +11.0 ps
     - (same runs)
     - (same runs)
   * - Flat skew: top at SS and FF, lanes, boundary
     - lanes 11.9 ps
     - lanes 11.8 ps
     - 31.8 ps, 24.7 ps; boundary 30.3 ps
     - 33.6 ps, 26.6 ps; boundary 31.3 ps
   * - Lane insertion at SS, flat (at most 200 ps)
     - 183.3 to 188.4 ps
     - 185.4 to 190.7 ps
     -
     -
   * - Port registers from the top's mean, SS and FF (within 30 ps)
     -
     -
     - 11.0 ps, 14.4 ps
     - 12.2 ps, 15.4 ps
   * - SLVT share (at most 25%)
     - 6.4%
     - 14.1%
     - 1.5%
     - 7.8%
   * - Static drop, VDD and VSS
     - 0.55%, 0.50%
     - 0.41%, 0.51%
     - 1.15%, 1.17%
     - 1.19%, 1.22%
   * - Drop budget, both levels (at most 3%)
     - 1.73%
     - 1.72%
     -
     -
   * - Power at the workload (TT, estimate)
     - 30.6 mW
     - 31.7 mW
     - 188.6 mW
     - 195.5 mW
   * - Placed cells, cell area
     - 35,251, 4,748 um2
     - 37,790, 5,077 um2
     - 64,965, 9,071 um2
     - 65,582, 9,346 um2
   * - Cells added, removed, resized, moved
     -
     - 4,538, 1,999, 8,681, 2,402
     -
     - 658, 41, 20,211, 4,310
   * - Banned instances
     - 2,000
     - 0
     - 1,077
     - 0
   * - Scan flush, four-state reset
     - pass
     - pass
     - pass
     - pass

The ECO costs the lane 8.0 ps of sign-off setup and 0.4 ps of hold, and 2.9
ps of clock latency, which stays under the 200 ps target at the lane's pin
in flat timing. The top gains 8.5 ps of setup, because its repair under the
new wires resized 20,211 cells. Lane insertion grows by about 2 ps in every
lane, and the top's skew by 1.8 ps at SS, all within their limits.
