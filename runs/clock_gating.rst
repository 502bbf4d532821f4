Clock gate checks
=================

The mutants report of release 1.0 left six survivors that are clock gates:
at the top a lane's pipeline gate held open (survivor 1) and the reset term
of a reduction stage's gate stuck at 1 (survivor 6, control 100) or of the
prior's sum gate inverted (control 93), and in the lane the buffer memory
gate shut in reset (survivor 3) and the statistics memory gate held open
(survivor 5). Every bench run passed with each of them, because no run
looked at a gate. The specification now has a table of every gate (section
*Clock gating*), and the RTL checks it with three assertions for each gate,
133 in all for the 48 gates in the code, at commit ``7edec20``.

The netlists do not change
--------------------------

The assertions add no signal, and synthesis ignores them. Synthesis of the
RTL at ``7edec20`` gave the same files, byte for byte, as release 1.0::

    b0c04607c2d2cd9b92920f0cb7a03e3d80d36744ff7a088c5c04d745ebb949f7  build/ekf_lane/synth.v
    26e5ad616743ca9269be543dfd87bf8728713829d84432ae76e7a56d2abde812  build/ekf_tracker/synth.v

The layout stages take their inputs by content, so every routed and ECO
database of release 1.0 stands as built.

The four-state reset run (``make reset-x``) starts from unknown registers,
so the gate enables and gated clocks are unknown until the reset has
arrived, and the new checks failed there at the first edges. That run now
arms the design's assertions when it releases the reset, as the bench arms
them 48 cycles after the first reset starts, and it passes.

Each assertion fails on a forced gate
-------------------------------------

``make gate-faults`` builds the bench with ``tests/gating/clock_gate.sv``,
a copy of the gate wrapper whose enable the plusargs ``+gate`` and
``+fault`` hold at 1 or 0 for the named instances. It runs the 101 cases of
``tests/cases/gate_faults.txt`` and requires each named assertion to fail,
each clean case to pass, and every gate assertion of the RTL to fail in
some case::

    gate-faults: 101 runs from tests/cases/gate_faults.txt, 133 gate assertions in the RTL
    pass line 12: open g_lane[1].u_lane.u_matrix_gate in workload: 1 expected, 1 failed
    pass line 13: shut g_lane[1].u_lane.u_matrix_gate in reset: 1 expected, 1 failed
    ...
    gate-faults: 133 of 133 gate assertions seen to fail, 0 of 101 runs wrong
    gate-faults: PASS

A gate forced open fails its edge check in ``workload`` and its hold check
in a test that changes the gated registers' inputs between loads. Four
hold checks needed the gates upstream forced open too, because their
registers load only from registers that are themselves held: the lane's
matrix and the broadcast copies (every gate of ``jones_rebuild`` and both
broadcast gates), the rebuild's stage 2 (stage 1 as well), and the prior's
``clamped`` (the posterior and noise gates, in ``loss_of_signal``). A gate
forced shut fails its reset check in the ``reset`` test.

The script was seen to fail once on a bad case list: a hold check expected
from a single forced gate, and a path that names no instance::

    FAIL line 2: open g_lane[1].u_lane.u_matrix_gate in workload: g_lane[1].u_lane.matrix_gate_hold did not fail
    FAIL line 3: shut u_no_such_gate in reset: no instance matched u_no_such_gate; x.y_reset did not fail
    gate-faults: 0 of 133 gate assertions seen to fail, 2 of 3 runs wrong
    gate-faults: FAIL

The survivors fail the new checks
---------------------------------

Each gate survivor was applied by hand to a scratch copy of the RTL (1 and 5
through the forced wrapper, which holds the pin exactly as the mutant does),
and all 11 bench runs were repeated with the simulator told to go on after
an error. The bench still ends every run with ``BENCH PASS``, as in the
mutants check, but the gate assertions now fail in every case:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Assertions that fail
   * - 1 (top)
     - ``g_lane[0].u_lane.u_pipeline_gate`` enable held at 1
     - ``pipeline_gate_edge``
   * - 6, control 100 (top)
     - reset term of the ``reduce_stage`` gate enable stuck at 1
     - ``gate_edge`` and ``gate_hold`` in every reduction stage
   * - control 93 (top)
     - reset term of ``u_solver.u_prior.u_sum_gate`` inverted
     - ``sum_gate_edge`` and ``sum_gate_reset``
   * - 3 (lane)
     - reset term of ``u_buffer.u_memory_gate`` stuck at 0
     - ``memory_gate_reset`` in every lane
   * - 5 (lane)
     - ``u_stats.u_memory_gate`` enable held at 1
     - ``memory_gate_edge``

The scratch copies changed every instance of the module, where a mutant
changes one. They were not committed.

The sign-off mutants do not see the checks
------------------------------------------

The sign-off's mutants check places each mutant in a flattened copy of the
RTL that it reads with the assertions left out (``--ignore-assertions`` and
``chformal -remove`` in its ``mutants/read_slang.ys``), and runs the benches
on that copy. The gate assertions therefore never run in a mutant run, and
the survivors stay. The function group of both levels at ``7edec20``, with
the draw and the seed unchanged, gives the same lines as release 1.0::

    ekf_tracker: fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
      survivors 1, 6, 10, 17 and 27; control survivors 93, 100 and 102
    ekf_lane: all: 83.3% by the design's own bench alone, which is what binds at a release
      survivors 0, 3 and 5; control: 90.0% by the design's own bench alone

So the gate checks close the gap in verification, in every bench run, but
they do not move the mutant count, and the mutants check stays open at the
top and at the lane's release bar. Each survivor stays listed in
``signoff/pending`` with its reason.

Whole sign-off at c2e39f4
-------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8`` ran at commit
``c2e39f4`` on the build of release 1.0's netlists. Synthesis ran again,
gave the same netlists, and every later stage found its inputs unchanged.
The project checks, the four whole sign-off runs, the banned-cell counts
and both drop budgets passed, and the run ended with ``signoff: 0 steps
failed``::

    SIGNOFF PASS ekf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ekf_tracker (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    ir-budget: lane and top together 1.73% within 3.00%
    SIGNOFF PASS ekf_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ekf_tracker_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
    ir-budget: lane and top together 1.72% within 3.00%
    signoff: 0 steps failed

Every figure repeated release 1.0's, and ``--record`` left
``runs/signoff.csv`` unchanged: setup +26.0, +19.0, +18.0 and +27.5 ps and
hold +10.8, +9.7, +10.4 and +11.1 ps (lane, top, lane ECO, top ECO), power
30.6, 188.6, 31.7 and 195.5 mW. The flat timing, skew, insertion, scan
flush, four-state reset and SLVT checks gave release 1.0's figures on both
pairs of databases (``runs/checks.rst``, ``runs/eco.rst``).

Release bars at 6b77e95
-----------------------

``signoff run -j 10 signoff/NAME.toml --release --out
build/signoff/release/NAME`` then ran on all four configurations, lane
first, at commit ``6b77e95`` (the design files of ``c2e39f4``, the forced
wrapper's header and the CI step). The sign-off takes no ``--only`` with
``--release``, so these are whole runs::

    SIGNOFF FAIL ekf_lane (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ekf_tracker (not signed off): 28 passed; failed: mutants, levels; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL ekf_lane_eco (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL ekf_tracker_eco (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

Every level fails on mutants, 25 of 30 caught by its own bench (the lane
with 2 others proved equivalent, the top with 1 set aside), against 26. The
first closed top also fails ``levels``, because that check read the lane's
release report, which says FAIL on mutants::

    FAIL  levels       0 of 1 items passed, 0 s
            fail ekf_lane: build/signoff/release/ekf_lane/report.json says FAIL

The top's ECO run read the lane ECO's whole sign-off and passed
``levels``. Every other check passes at the release bars, so release 1.1,
like release 1.0, is not signed off at a release: only the listed
survivors remain.

Weaknesses
----------

* The bench arms the design's assertions 48 cycles after the first reset
  starts, and the four-state reset run arms them when the reset ends, so
  the reset checks are exercised by the resets that ``reset`` applies in
  mid-traffic, not by the first one.
* ``scan_en`` is 0 in every bench run, so the test enable term is not
  exercised by these checks. Shift mode is covered by the scan flush of the
  routed netlists.
* In Verilator 5.046, ``$stable`` on a signal that each iteration of a
  generate loop declares under the same name compares against another
  iteration's history. A ten-line case with a constant register in the
  second iteration fails there and passes in the four-state simulator. The
  queue entries' hold check therefore names ``queue_entry[k]`` instead of
  the loop's ``entry``.
