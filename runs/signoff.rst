Whole sign-off of both levels
=============================

Both levels were rebuilt from synthesis to GDS with the outline derived
from the strip (``runs/outline.rst``) and given to the sign-off command in
full at commit ``844543f``, the lane first, each with ``--record``
(``signoff run signoff/NAME.toml -j 8 --record``). The project's own checks
ran on the same databases (``make checks``, ``make check-floorplan``,
``make check-bumps``, ``make ir-budget``) and all pass (``runs/checks.rst``).

The release run at commit ``fad0246`` (``runs/release.rst``) rebuilt both
levels from a clean checkout into the same files, byte for byte, and its
whole runs of both levels gave the same figures as those below.

Lane at 844543f
---------------

::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.55286 % (at most 0.75), 3.87 mV
    figures: die_area_um2=9765.1 cell_area_um2=4748.2 power_mw=30.582 setup_slack_ns=0.025973 hold_slack_ns=0.010799
    SIGNOFF PASS ekf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane's mutants pass with its extra bench. By the top's bench alone,
which is what counts at a release, they are 25 of 30 (83.3%) and 18 of 20
in control. The survivors that the top's bench leaves are a result-load
reset guard that differs only for a reset shorter than the 8-cycle minimum
(0), a memory gate held shut in reset, whose state the first read reloads
(3), a statistics memory gate forced open while both of its enables are 0
(5), and the derotator's saturation (4 and 31), which needs a matrix of more
than unit norm that the top never sends.

The first whole run of the top at this commit failed ``levels``: a rebuild
had rewritten the lane's GDS with a new time stamp after the lane's run,
and the top's run then took no power for the lanes. The GDS merge now
writes no time stamps, and both levels were run again.

Top at 844543f
--------------

::

    PASS  size         2 of 2 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.1503 % (at most 2.25), 8.05 mV at g_lane[2].u_lane (294.192, 53.46)
            drop/VSS: 1.1726 % (at most 2.25), 8.21 mV at g_lane[5].u_lane (808.272, 53.46)
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    figures: die_area_um2=1.0795e+05 cell_area_um2=9071.4 power_mw=188.56 setup_slack_ns=0.019038 hold_slack_ns=0.009721
    SIGNOFF OPEN ekf_tracker (not signed off): 28 passed; open: mutants

Every check passes but mutants, which are open in ``signoff/pending`` with
the reason for each survivor. The run took about 40 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``f5e09cf``
     - ``844543f``
   * - Die area
     - 129,624 um2
     - 107,953 um2
   * - Setup slack, worst corner
     - +39.4 ps
     - +19.0 ps
   * - Hold slack, worst corner
     - +4.6 ps
     - +9.7 ps
   * - Static drop, VDD / VSS
     - 3.91% / 4.03%
     - 1.15% / 1.17%
   * - Drop of both levels (``make ir-budget``)
     - 4.53%
     - 1.73%
   * - Power at the workload, of it in the lanes
     - 190.6 mW, 184.9 mW
     - 188.6 mW, 183.5 mW
   * - Placed cells of the top
     - 89,030
     - 64,965
   * - Cell area of the top
     - 11,216 um2
     - 9,071 um2
   * - Mutants, all / control
     - 25 of 30 / 16 of 20
     - 25 of 30 / 17 of 20
   * - Clock skew / port registers from the mean
     - 34.1 ps / 17.8 ps
     - 38.0 ps / 17.0 ps

The worst drop is still at the lanes' centres, where the check draws each
lane's 30.6 mW, 8 mV below the supply. The size check passes against the
corrected planned size of 74,100 cells (55,285 logic cells, ceiling 1.5
times the setting).

Earlier runs at f5e09cf
-----------------------

The first closed outline, with square lanes, was signed off at commit
``f5e09cf``. Those runs are kept below.

Lane
----

::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    figures: setup_slack_ns=0.027314 hold_slack_ns=0.012121 power_mw=30.811 cell_area_um2=4867.6
    SIGNOFF PASS ekf_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Against the lane's first whole run (``runs/signoff_lane.rst``) three things
changed. The bench arms the RTL's assertions 48 cycles after the first
reset, so gate-level runs from random starts no longer stop at time 0. The
memories are fed through M5 straps at 1.08 um over each of them, which took
the static drop from 1.66% to 0.50% (3.5 mV). The lane-level testbench,
counted as an extra bench, catches 27 of 30 mutants, where the top's bench
alone caught 25. Hold at FF rose from +5.6 to +12.1 ps with the repair to a
20 ps margin at global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (``1ab3612``)
     - This run (``f5e09cf``)
   * - Setup slack, worst corner
     - +28.5 ps
     - +27.3 ps
   * - Hold slack, worst corner
     - +5.6 ps
     - +12.1 ps
   * - Static drop
     - 1.66%
     - 0.50%
   * - Mutants caught, all / control
     - 25 of 30 / passed
     - 27 of 30 / 20 of 20
   * - Placed cells
     - 35,956
     - 36,681
   * - Power at the workload
     - 30.7 mW
     - 30.8 mW

Sign-off reads 204 ps of clock latency in the lane, counting the modelled
driver of the clock port. The flat-timing script, which counts from the
lane's clock pin, reads 191 to 196 ps in the six lanes against the plan's
200 ps.

Top
---

::

    OPEN  size         1 of 2 items passed
            fail cells: 55285 cells (at most 51000), buffers and ties aside; 34000 planned
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.9147 % (at most 2.25), 27.4 mV at g_lane[4].u_lane (795.744, 61.56)
            fail drop/VSS: 4.0304 % (at most 2.25), 28.2 mV at g_lane[2].u_lane (259.632, 58.86)
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    figures: setup_slack_ns=0.039447 hold_slack_ns=0.004569 power_mw=190.64 cell_area_um2=11216
    SIGNOFF FAIL ekf_tracker (not signed off): 26 passed; failed: ir; open: mutants, size

The top's first whole run, on the first routed top, had failed four more
checks: ``rtl`` (the array naming of ``runs/top_route.rst``), ``structure``
(the unused symbol positions, now allowed with their reason), ``levels``
(the lane had been rebuilt after its own run) and ``record`` (no row yet).
That run read 0.83% on VDD and passed ``ir``, most likely without the
lanes' power, since no run of the lane had judged its GDS then. This run took 94 minutes, most of it in DRC,
the timing audits and the routing check.

Slack is +39.4 ps setup and +4.6 ps hold at the worst corner. The top
draws 190.6 mW, 184.9 mW of it in the six lanes. All levels hold 245,893
logic cells (synthesized, buffers and ties aside), and the top 89,030 placed
cells, 32,000 of them buffers from repair.

Static drop is the one failure. The worst nodes are the lanes' centres,
where the check draws each lane's 30.8 mW, 22 to 28 mV below the supply.
The top's own cells see at most 18.6 mV (2.66%) on VDD, in the south band
under lanes 1 and 5, and their cells in the spine 4 to 9 mV. The band is fed
only by M7 straps that run over the lanes from the M8 straps 16 to 25 um
away, and these also carry the lanes' current. The top's M8 straps are 25 um
apart per rail and its M7 straps 10.8 um. A trial build with M8 and M9 straps at
12.5 um per rail, judged by ``--only ir`` with the lanes' 30.81 mW set
explicitly, read VDD 2.63% and VSS 3.32%: the top's own cells fell to 1.34%,
and the lanes' centres lay 8 to 23 mV down, depending on how far each lies
from an M7 strap of its rail. The next grid therefore needs denser M7 over
the lane row as well. The trial is not committed. It is open in
``signoff/pending``, with the drop budget of both levels (4.53% against 3%).
