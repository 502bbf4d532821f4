Rebuild from an empty build folder
==================================

A clone of ``1b6cc4d``, whose ``build`` folder was empty, ran the whole
sign-off target once::

    make -j3 signoff SIGNOFF_THREADS=12

It synthesized the lane, the top and the derivative, laid each out to GDS,
applied the kit update, ran the ECO of the lane and then the top, balanced
the derivative's clock, and then ran every step of ``SIGNOFF_STEPS`` in
order. The layouts took 55 minutes from the start, most of it in the
derivative's routing (35 minutes) and clock balance; the lane reached GDS
in 2 minutes, the top in 8 and both ECOs in 9.

Every database is the same file, byte for byte, as the one that the working
build made from the same scripts: the synthesized netlists, the routed and
final DEFs, the GDS and the SPEF of the lane, the top, both ECOs and the
derivative. Both six-lane netlists also equal release 1.1's (the SHA-256
sums in ``runs/clock_gating.rst``), so the changes since release 1.3,
assertions and constraints among them, change no cell.

Verdicts
--------

The step lines of the run::

    signoff: make --no-print-directory checks check-floorplan check-bumps
    signoff: signoff run -j 12 signoff/ekf_lane.toml
    SIGNOFF FAIL ekf_lane (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: signoff run -j 12 signoff/ekf_tracker.toml
    SIGNOFF FAIL ekf_tracker (not signed off): 27 passed; failed: levels, record; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    signoff: make --no-print-directory ir-budget
    ir-budget: lane and top together 1.65% within 3.00%
    signoff: make --no-print-directory checks-eco check-banned-lane check-banned-top
    banned-cells: PASS no banned instance in build/ekf_lane_eco/final.def
    banned-cells: PASS no banned instance in build/ekf_tracker_eco/final.def
    signoff: signoff run -j 12 signoff/ekf_lane_eco.toml
    SIGNOFF FAIL ekf_lane_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    signoff: signoff run -j 12 signoff/ekf_tracker_eco.toml
    SIGNOFF FAIL ekf_tracker_eco (not signed off): 28 passed; failed: levels, record; open: mutants; not applicable: antenna, rebuilt, faults
    signoff: make --no-print-directory ir-budget-eco
    ir-budget: lane and top together 1.69% within 3.00%
    signoff: make --no-print-directory checks-top8 check-floorplan-top8 check-bumps-top8 check-banned-top8
    signoff: failed: make --no-print-directory checks-top8 check-floorplan-top8 check-bumps-top8 check-banned-top8
    signoff: signoff run -j 12 signoff/ekf_tracker8.toml
    N/A frozen the configuration freezes nothing
    PASS lock 2 of 2 items passed, 0 s
    N/A rebuilt no [[rebuilt]] view is listed
    PASS size 2 of 2 items passed, 75 s
    PASS structure 6 of 6 items passed, 77 s
    PASS design 14 of 14 items passed, 83 s
    PASS bench 15 of 15 items passed, 98 s
    PASS equiv 6 of 6 items passed, 163 s
    PASS coverage 3 of 3 items passed, 173 s
    N/A antenna the kit has no antenna rules
    PASS gatesim 24 of 24 items passed, 367 s
    PASS mutants 2 of 2 items passed, 556 s
    PASS placement 4 of 4 items passed, 589 s
    PASS rtl 7 of 7 items passed, 986 s
    PASS grid 7 of 7 items passed, 1726 s
    PASS macros 7 of 7 items passed, 2909 s
    PASS crossings 2 of 2 items passed, 2931 s
    PASS power 3 of 3 items passed, 3284 s
    PASS lvs 7 of 7 items passed, 3483 s
    PASS electrical 13 of 13 items passed, 3908 s
    PASS parasitics 3 of 3 items passed, 3912 s
    PASS slack 36 of 36 items passed, 3913 s
    PASS corners 14 of 14 items passed, 3914 s
    PASS drc 3 of 3 items passed, 4048 s
    PASS ir 2 of 2 items passed, 4724 s
    PASS exceptions 3 of 3 items passed, 6435 s
    PASS clocks 10 of 10 items passed, 6435 s
    PASS constrained 19 of 19 items passed, 6435 s
    PASS sdc 20 of 20 items passed, 6435 s
    (still running at 20:45 UTC, stopped with the session)

The derivative's sign-off had not ended when the session's time to land
ran out, so the run was stopped there, with ``routing``, ``levels``,
``goals``, ``faults`` and ``record`` still to report; every check that had
reported passed.

The sign-off figures are the recorded ones: setup and hold of +23.4 and
+10.7 ps in the lane, +17.3 and +12.4 ps at the top, +13.9 and +11.5 ps in
the ECO lane and +41.6 and +10.0 ps at the ECO top; 189.0 mW and 195.9 mW.
Every project check of the first closed and ECO databases passed, flat
timing in both modes among them. Each failure has one of three causes:

* ``record``, at every level, on the exception count (next section);
* ``levels`` at both tops, which read their lane's report of the same run,
  failed on ``record``;
* ``mutants`` at both tops, open on the listed ``tool:`` rows: 25 of 30
  caught, the same five survivors, and every survivor's proof log empty
  again.

The derivative's project checks failed in ``checks-top8`` alone: under
``make -j3`` its scan flush started before flat timing had written the lane
netlist that it reads (``No such file or directory:
'build/checks_top8/flat/ekf_lane.v'``). The first closed and ECO checks had
passed the same race by their order. The netlist export is now a step that
every reader waits for (``fbd3e9d``), and ``make -j3 checks-top8`` in the
working tree on the same databases then passed: flat timing at SS and FF in
both modes (setup +10.2 ps at SS, hold +17.9 ps), the scan flush through 18
chains, the four-state reset and the SLVT count.

The record figures
------------------

The shift constraints now hold the scan flops' ``SE`` pins rather than the
port ``scan_en``, so the sign-off SDC check counts two case analyses where
it counted one, and a few more endpoints are timed (the lane's
``timed_endpoints`` went from 13,846 to 13,853, the gating checks of the
clock gates against ``scan_en`` in shift). The ``record`` check compares the
exception count exactly, so every level failed it in this run. Runs with
``--only slack,sdc,constrained,exceptions --record`` of each level in the
working tree, on the same databases, renewed those rows of
``runs/signoff.csv``; every other figure agreed within its 2%.

The shift mode
--------------

With ``scan_en`` held at 1 the timer disables the ``CLK`` to ``GCLK`` arc of
every clock gate, so no register behind a gate had a clock in shift. The
constraints now hold the ``SE`` pin of each ``SDFH`` flop at 1 and leave
``scan_en`` free in shift. For the first register behind each clock gate of
the routed databases, a path to its ``SI`` pin in shift at SS was searched
with the earlier and the new constraints:

.. list-table::
   :header-rows: 1

   * - Level
     - Gates with a register behind them
     - Timed before
     - Timed now
   * - ``ekf_lane``
     - 6 (of 7; one gates only the buffer SRAM)
     - 0
     - 6, setup slack 9.84 to 9.86 ns
   * - ``ekf_tracker``
     - 55
     - 0
     - 55

The sign-off timing of the lane in shift at SS shows the gates in use: its
worst setup path is the gating check of ``u_stats.u_memory_gate`` against
``scan_en`` (3.98 ns of slack), whose input delay counts from the clock pin
of a register behind ``u_contrib.u_result_gate``. ``make handoff handoff-top8`` in the working tree at
``1c6ff8f`` wrote each level's ``LEVEL_shift.sdc`` with every scan flop's
``SE`` pin held at 1 (3,151 in the lane, 7,563 at the top, 8,411 at the
derivative, first closed and after the ECO alike) and no case analysis on
``scan_en``, which keeps its input delays. Read back on the lane's hand-off
netlist, the lane's file disables 15,755 conditional arcs as
``constant SE=1`` and no clock gate arc.

The ECO's frozen tables
-----------------------

``except`` in both ECO configurations named ``u_*``, and the top's also
``g_*``, which matched the three SRAM macros of the lane and the six lane
instances of the top. The ``u_`` and ``g_`` cells that the ECO changes are
all registers, so the lists now name ``u_*DFF*`` and ``g_*DFF*``. A
comparison of the first closed and ECO DEFs finds every added, removed or
changed cell under one of the remaining names (65,555 at the lane and
231,384 at the top), and none of them matches a macro, a lane, a clock gate
or a spare.

.. list-table::
   :header-rows: 1

   * - ``frozen`` on
     - Earlier list
     - Narrowed list
   * - ECO lane
     - PASS
     - PASS, 85,274 changes allowed
   * - ECO lane with the buffer SRAM moved up 0.432 um
     - PASS
     - FAIL: ``u_buffer.u_memory.u_macro`` gone and new
   * - ECO top
     - PASS
     - PASS, 306,994 changes allowed
   * - ECO top with lane 0 moved up 0.54 um
     - not run
     - FAIL: ``g_lane[0].u_lane`` gone and new

Resets inside a block's loop
----------------------------

The two assertions on the tracker's loop (``L`` within its budget, and
``64 + D + L`` within 96 cycles) compared ``lambda_valid`` 19 cycles back (18
at seven or eight lanes) with the block queue's head index, and were off
only while the registered reset was low. After a legal reset of 8 cycles
that starts 19 to 12 cycles before a block's state word, their look-back
still reached the ``lambda_valid`` of the discarded block while the reset
had cleared the queue, and they failed about ten cycles after the reset,
with the ports behaving. The run ``reset_in_loop`` puts such a reset at all
eight positions after a 64-symbol and after a one-symbol block; it failed
at six, seven and eight lanes (``ekf_tracker.sv``, the ``L`` and the block
assertions, 16 times each) and passes now that both assertions also need
``ready``, which rises 80 cycles after the reset. The other assertions that
look back were checked for the same cause and have none. The assertions
still fail on every block when their budgets are cut by two cycles in a
scratch copy.
