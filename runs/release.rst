Release 1.0 run
===============

Release 1.0 is commit ``fad0246``. A clean clone of that commit, with an
empty ``build/``, ran the whole sign-off target once::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8

It synthesized both levels, laid them out to GDS, applied the kit update,
ran the ECO of the lane and then the top, and ran every step of
``SIGNOFF_STEPS`` in order. It took 143 minutes and ended with
``signoff: 0 steps failed``::

    signoff: make --no-print-directory checks check-floorplan check-bumps
    signoff: signoff run -j 8 signoff/ekf_lane.toml --record
    SIGNOFF PASS ekf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: signoff run -j 8 signoff/ekf_tracker.toml --record
    SIGNOFF OPEN ekf_tracker (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: make --no-print-directory ir-budget
    ir-budget: lane and top together 1.73% within 3.00%
    signoff: make --no-print-directory checks-eco check-banned-lane check-banned-top
    banned-cells: PASS no banned instance in build/ekf_lane_eco/final.def
    banned-cells: PASS no banned instance in build/ekf_tracker_eco/final.def
    signoff: signoff run -j 8 signoff/ekf_lane_eco.toml --record
    SIGNOFF PASS ekf_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: signoff run -j 8 signoff/ekf_tracker_eco.toml --record
    SIGNOFF OPEN ekf_tracker_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
    signoff: make --no-print-directory ir-budget-eco
    ir-budget: lane and top together 1.72% within 3.00%
    signoff: 0 steps failed

The top's two runs are OPEN, not PASS: mutants catch 25 of 30 against the
bar of 26, and are listed in ``signoff/pending`` with the reason for each
survivor. Every other check of all four runs passes.

The rebuild repeats
-------------------

The clean build gave the same files, byte for byte, as the working build
that the earlier records come from: the synthesized netlists, the final DEF
and the GDS of both levels, first closed and after the ECO. So the figures
of ``runs/signoff.rst`` (commit ``844543f``) and ``runs/eco.rst`` hold for
the release, and the four sign-off runs above gave the same figures as the
runs recorded before. The layout's thread count is pinned at 4, and the GDS
merge writes no time stamps.

Figures of the release run
--------------------------

Sign-off figures are at the worst corner of both modes; project-check
figures name their check. Figures on paths that touch an SRAM, and the
power and drop figures, rest on the SRAM's typical-only view and are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ekf_lane``
     - ``ekf_lane_eco``
     - ``ekf_tracker``
     - ``ekf_tracker_eco``
   * - Verdict
     - PASS, 28 checks
     - PASS, 29 checks
     - OPEN (mutants), 28 pass
     - OPEN (mutants), 29 pass
   * - Setup slack, SS
     - +26.0 ps
     - +18.0 ps
     - +19.0 ps
     - +27.5 ps
   * - Hold slack, FF
     - +10.8 ps
     - +10.4 ps
     - +9.7 ps
     - +11.1 ps
   * - Placed cells
     - 35,251
     - 37,790
     - 64,965
     - 65,582
   * - Cell area
     - 4,748 um2
     - 5,077 um2
     - 9,071 um2
     - 9,346 um2
   * - Static drop, worst rail
     - 0.55%
     - 0.51%
     - 1.17%
     - 1.22%
   * - Power at the workload (TT)
     - 30.6 mW
     - 31.7 mW
     - 188.6 mW
     - 195.5 mW
   * - Mutants, all / control
     - 27 / 20 (25 / 18 by the top's bench)
     - 27 / 20 (25 / 18 by the top's bench)
     - 25 / 17
     - 25 / 17

Flat timing of the release run (``make flat-timing``, then ``make
checks-eco``), first closed against ECO: setup at SS +14.3 and +12.1 ps,
hold at FF +10.9 and +11.0 ps, top skew at SS 31.8 and 33.6 ps, boundary
skew 30.3 and 31.3 ps, lane insertion at SS 183.3 to 188.4 and 185.4 to
190.7 ps, port registers within 11.0 and 12.2 ps of the top's mean at SS.
Scan flush, the four-state reset and the SLVT counts pass on both pairs.

Release bars
------------

``signoff run --release`` was run on each level's ECO configuration after
the release run, in the same clone, with ``--out
build/signoff/release/NAME`` so that the release run's reports stay; see
the section below. The sign-off command takes no ``--only`` with
``--release``, so the function group at a release is shown by these whole
runs. The ECO changes no RTL and no bench, so the function group (design,
bench, coverage, mutants) is the same at the first closed configurations;
these were not run with ``--release``.

Release runs
------------

::

    signoff run -j 8 signoff/ekf_lane_eco.toml --release --out build/signoff/release/ekf_lane_eco
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
            note: survivor 0 (all): rtl/lane/lane_ctrl.sv:152: reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_ctrl.result_load
            note: survivor 3 (all): rtl/lane/lane_buffer.sv:23: '~reset_n' stuck at 0, in the logic of u_buffer.u_memory_gate.enable
            note: survivor 4 (all): rtl/lane/lane_derotate.sv:58: bit 11 of a constant inverted in 'clipped = 12'sd2047;'
            note: survivor 5 (all): rtl/common/clock_gate.sv:9: u_stats.u_memory_gate.enable stuck at 1 at pin ENA of u_stats.u_memory_gate.u_cell
            note: survivor 31 (all): rtl/lane/lane_derotate.sv:58: bit 5 of a constant inverted in 'clipped = 12'sd2047;'
    SIGNOFF FAIL ekf_lane_eco (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

At a release the lane counts only its own bench, the top's, with the lane
as ``dut.g_lane[0].u_lane``. It catches 25 of 30 (control 18 of 20, which
passes). The lane-level bench, which catches 4 and 31, does not count
there. The survivors and why no input of the top reaches them are in
``runs/signoff.rst``. The two control survivors, ``stat_ready`` ending its
initialization early (99) and the result gate's reset term inverted
(105), pass the control bar; ``stat_ready`` is read at the top only by an
assertion, which mutants leave out. Every other check of the lane passes
at the release bars.

::

    signoff run -j 8 signoff/ekf_tracker_eco.toml --release --out build/signoff/release/ekf_tracker_eco
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  levels       1 of 1 items passed
    PASS  record       15 of 15 items passed
    figures: die_area_um2=1.0795e+05 cell_area_um2=9346 power_mw=195.48 setup_slack_ns=0.027466 hold_slack_ns=0.011118
    SIGNOFF FAIL ekf_tracker_eco (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

At a release the pending row does not hold, so the top's mutants fail as
they stand open in the whole runs: 25 of 30 with control at 17 of 20. Its
``record`` check compares the figures with ``runs/signoff.csv`` and passes.
Every other check passes at the release bars.

So release 1.0 passes every release bar but mutants, at both levels, and
mutants are a listed miss: each survivor has a reason why no input reaches
it, in ``signoff/pending`` (top) and ``runs/signoff.rst`` (lane).
