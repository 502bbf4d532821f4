Survivor replay
===============

The mutants check of release 1.2 leaves eight survivors at the top (1, 6,
10, 17 and 27, control 93, 100 and 102) and three in the lane (0, 3 and
5), listed in ``build/signoff/ekf_tracker/mutants/mutants.csv`` and
``build/signoff/ekf_lane/mutants/mutants.csv``. The ECO configurations drew
the same mutants. ``make mutant-replay`` replays each survivor against the
original RTL. ``scripts/mutant_replay.py`` applies the change as the
check's description gives it to a copy of the RTL under ``build/replay/``,
renames the copy's modules, and builds the original and the copy into one
Verilator simulation (``tests/replay/replay_tb.sv``). Both get the same
inputs from the same start. At every falling clock edge the bench compares
``st_valid``, ``st_data`` and ``scan_out``, whether a word is valid or
not, with ``scan_en`` and ``scan_in`` held at 0, and it reports the first
cycle in which any port differs. The design's assertions are off, as they
are in the check's own mutant runs.

Running the replay
------------------

You run it from the project's root, for the top and for the lane::

    make mutant-replay
    make mutant-replay REPLAY_CSV=build/signoff/ekf_lane/mutants/mutants.csv REPLAY_DESIGN=designs/ekf_lane.json

For the eight-lane derivative, once its mutants check has run, you name
``build/signoff/ekf_tracker8/mutants/mutants.csv`` and
``designs/ekf_tracker8.json`` in the same way. The script takes the RTL
files, the bench's cases and the module that the bench places as ``dut``
from the design description, so the wrapper ``rtl/tracker8/ekf_tracker8.sv``
is copied and renamed with the rest.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``REPLAY_CSV``
     - the top's ``mutants.csv``
     - the mutants check's list
   * - ``REPLAY_DESIGN``
     - ``design.json``
     - the design description of the same level
   * - ``REPLAY_MUTANTS``
     - ``survivors``
     - mutants that must change no output (numbers, ``survivors``)
   * - ``REPLAY_CONTROLS``
     - ``auto``
     - caught mutants that must change an output (numbers, ``caught``,
       ``auto`` for the first caught one that the script can apply,
       ``none``)
   * - ``REPLAY_STRESS``, ``REPLAY_CYCLES``
     - 8, 36000
     - number and length of the stress stimuli
   * - ``REPLAY_OUT``
     - ``build/replay/LEVEL``
     - work folder, with a log and a ``.cmd`` file for every run

A control counts only if a run of the same bench caught it. The run ends
with ``REPLAY FAIL`` and exit status 1 when a listed mutant changes an
output, when the unchanged copy differs from the original, when a control
does not differ, or when a change cannot be applied, built or run.

How a change is applied
-----------------------

The description names a file and a line, and there a signal, a pin of an
instance, an expression, an operand inside an expression, or a constant,
with the bit and the instance. The script finds that text at the named
line, or in the logic of the named signal within the same block, and wraps
it so that the named bit is inverted or held at 0 or 1. A change on a
register (``Yosys's $dff, pin Q``) goes on the register's output, so that
every reader sees it. Every instance of the changed module compares its
own hierarchical name at time 0 with the instances that the script passes
to it, after a first run of the copy has listed them, and inside a
generate loop the change also needs the named index. At the top the change
is active in exactly one instance. The lane is tested where it stands, by
the top's bench (``"instance": "dut.g_lane[0].u_lane"``), so its changes
are active in all six lanes, as in the check's runs.

A changed condition that also steers other registers of its block is
moved into a copy of the block that assigns only the named register. This
is how the lane's survivor 0 removes the reset of ``result_load`` alone.
The script refuses, and the run fails, when it does not understand a
description, when the text is not at the named line or appears twice
there, or when the assignment continues over several lines.

Stimuli
-------

.. list-table::
   :header-rows: 1

   * - Stimuli
     - Cycles
     - Content
   * - The bench's 11 cases (``tests/cases``), as the design description
       lists them
     - 1,199 to 8,605
     - the committed stimuli of the self-checking bench
   * - ``stress_1`` to ``stress_8``, seeds 1001 to 1008
     - 36,000 and 200 idle
     - written by the script into ``build/replay/LEVEL/stimuli``

Each stimulus runs twice, from all registers and memories at 0 and from
all at 1 (the start of the check's mutant runs), and 400 idle cycles follow
it. A stress stimulus contains:

- a first reset, then a write of every configuration register;
- resets of 8 to 20 cycles in mid-traffic, with symbols in two of three
  cycles and a ``BLOCK_LEN`` write during the reset;
- later writes to random registers and to read-only or unused addresses,
  with ``DET_FLOOR`` from 96 to 127 and ``P_CLAMP`` from 0 to 4 in about a
  third of their writes each;
- traffic at the two-in-three rate, in every cycle (over the limit) or
  with random gaps; the even seeds send 40% of their traffic over the
  limit;
- ``LANE_EN`` written before and after a stretch of traffic;
- reads of every register and lane counter, and sideband cycles without
  ``sym_valid``;
- symbols from the channel model under fast and under noisy rotation, full
  scale, repeated constellation points, sparse values, zeros and random
  bytes.

Each stress stimulus made the original send 287 to 453 state words and 187
to 229 read-back words.

Results
-------

Both runs pass. The unchanged copy matched the original in all 38 runs at
each level, and each run's control differed::

    replay: design.json: top ekf_tracker, 24 RTL files
    replay: 19 stimuli (11 cases, 8 stress), starts [0, 1]
    replay: baseline: no output differs in 38 runs, 658,774 cycles
    replay: survivor 1: no output differs in 38 runs, 658,774 cycles [rtl/common/clock_gate.sv:9, pin]
    replay: survivor 6: no output differs in 38 runs, 658,774 cycles [rtl/top/reduce_stage.sv:41, expression]
    replay: survivor 10: no output differs in 38 runs, 658,774 cycles [rtl/lane/lane_slicer.sv:50, signal]
    replay: survivor 17: no output differs in 38 runs, 658,774 cycles [rtl/top/cfg_parser.sv:227, operand]
    replay: survivor 27: no output differs in 38 runs, 658,774 cycles [rtl/lane/lane_stats.sv:139, operand]
    replay: survivor 93: no output differs in 38 runs, 658,774 cycles [rtl/top/solver_prior.sv:96, operand]
    replay: survivor 100: no output differs in 38 runs, 658,774 cycles [rtl/top/reduce_stage.sv:41, operand]
    replay: survivor 102: no output differs in 38 runs, 658,774 cycles [rtl/top/ekf_solver.sv:65, operand]
    replay: control 0: outputs differ in 38 of 38 runs, first at cycle 283 of workload from start 0 (st_data), as a caught mutant must [rtl/lane/ekf_lane.sv:72, signal]
    REPLAY PASS: no output changes with 8 mutants, the unchanged copy matches, and every caught control differs (1) (4.5 min)

    replay: designs/ekf_lane.json: top ekf_tracker, 24 RTL files, changes apply to every copy of ekf_lane
    replay: 19 stimuli (11 cases, 8 stress), starts [0, 1]
    replay: baseline: no output differs in 38 runs, 658,774 cycles
    replay: survivor 0: no output differs in 38 runs, 658,774 cycles [rtl/lane/lane_ctrl.sv:152, operand]
    replay: survivor 3: no output differs in 38 runs, 658,774 cycles [rtl/lane/lane_buffer.sv:23, expression]
    replay: survivor 5: no output differs in 38 runs, 658,774 cycles [rtl/common/clock_gate.sv:9, pin]
    replay: control 2: outputs differ in 38 of 38 runs, first at cycle 283 of workload from start 0 (st_data), as a caught mutant must [rtl/lane/lane_stats.sv:73, signal]
    REPLAY PASS: no output changes with 3 mutants, the unchanged copy matches, and every caught control differs (1) (2.9 min)

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change in the copy
     - Active in
     - Result
   * - top 1
     - ``ENA`` of the pipeline gate's cell at 1
     - ``g_lane[0].u_lane.u_pipeline_gate``
     - no port differs in 38 runs
   * - top 6
     - ``~rst_n`` of the stage gate's enable at 1
     - ``g_west[1].g_outer.u_stage``
     - no port differs in 38 runs
   * - top 10
     - bit 3 of ``point_y`` inverted at the register
     - ``g_lane[4].u_lane.u_slicer``
     - no port differs in 38 runs
   * - top 17
     - bit 20 of ``hold_count`` at 0 in its saturation compare
     - ``u_parser``
     - no port differs in 38 runs
   * - top 27
     - bit 29 of ``variance`` at 0 in the leading-one search
     - ``g_lane[5].u_lane.u_stats``, component 3
     - no port differs in 38 runs
   * - control 93
     - ``rst_n`` inverted in the prior sum gate's enable
     - ``u_solver.u_prior``
     - no port differs in 38 runs
   * - control 100
     - ``rst_n`` at 1 in the stage gate's enable
     - ``g_east[1].g_outer.u_stage``
     - no port differs in 38 runs
   * - control 102
     - ``prior_step[12]`` inverted as the condition that sets
       ``prior_ready``
     - ``u_solver``
     - no port differs in 38 runs
   * - lane 0
     - ``reset_n`` at 1 in the reset of ``result_load`` alone
     - ``u_ctrl`` of every lane
     - no port differs in 38 runs
   * - lane 3
     - ``~reset_n`` at 0 in the buffer memory gate's enable
     - ``u_buffer`` of every lane
     - no port differs in 38 runs
   * - lane 5
     - ``ENA`` of the statistics memory gate's cell at 1
     - ``u_stats.u_memory_gate`` of every lane
     - no port differs in 38 runs

Seen to fail on a caught mutant
-------------------------------

Top mutant 22 holds the state word gate's enable at 1, and the bench
catches it. Replayed as if it had survived, it fails the run, because the
copy's ``st_data`` changes between valid words::

    make mutant-replay REPLAY_MUTANTS=22 REPLAY_OUT=build/replay/ekf_tracker_caught

    replay: mutant 22 (caught): change in u_state
    replay: mutant 22 (caught): workload from start 0: differs at cycle 284 (st_data)
    replay: mutant 22 (caught): outputs differ in 38 of 38 runs, first at cycle 284 of workload from start 0 (st_data) [rtl/top/state_out.sv:55, signal]
    REPLAY FAIL: mutant 22 (caught) (1.6 min)
    make: *** [Makefile:233: mutant-replay] Error 1

The bench's log of that run shows the first difference::

    REPLAY DIFFER cycle 284 st_data original 00003fdd3fd802b2fe29031b0ac70c6d075d338b copy 4000000000000000000000000000000000000040

Every caught mutant as a control
--------------------------------

To see that the script applies each change as the check does, you can
make every caught mutant a control::

    make mutant-replay REPLAY_CONTROLS=caught REPLAY_OUT=build/replay/ekf_tracker_sweep
    make mutant-replay REPLAY_CSV=build/signoff/ekf_lane/mutants/mutants.csv REPLAY_DESIGN=designs/ekf_lane.json \
        REPLAY_CONTROLS=caught REPLAY_OUT=build/replay/ekf_lane_sweep

Every caught mutant that the script applied changed an output, most of
them in the first case of the list, and the survivors again did not:

.. list-table::
   :header-rows: 1

   * - Level
     - Caught by the level's bench
     - Applied
     - Differ
     - Refused
   * - Top
     - 42
     - 35
     - 35
     - 7
   * - Lane
     - 43
     - 40
     - 40
     - 3

Both sweeps end with ``REPLAY FAIL`` on the refused mutants, as a check
that cannot run must. The script gave these reasons:

- top 3 and 96: the named line of ``top_ingress.sv`` has moved (see
  below);
- top 9 and 16: the quoted text holds two constants, or none;
- top 18: the assignment continues over three lines;
- top 26 and lane 1: the operand appears twice in the quoted expression;
- top 106 and lane 14: the operand is named after the net of another
  instance, and that name is not in the expression;
- lane 27: the description gives no file and line.

The lane's mutants 4, 31, 99 and 105 are caught only by the lane's own
bench (``ekf_lane_tb``), which does not count at a release, so they are no
controls. Replayed through the top, they change none of its ports::

    make mutant-replay REPLAY_CSV=build/signoff/ekf_lane/mutants/mutants.csv REPLAY_DESIGN=designs/ekf_lane.json \
        REPLAY_MUTANTS="4 31 99 105" REPLAY_OUT=build/replay/ekf_lane_own_bench

    replay: mutant 4 (caught): no output differs in 38 runs, 658,774 cycles [rtl/lane/lane_derotate.sv:58, constant]
    replay: mutant 31 (caught): no output differs in 38 runs, 658,774 cycles [rtl/lane/lane_derotate.sv:58, constant]
    replay: mutant 99 (caught): no output differs in 38 runs, 658,774 cycles [rtl/lane/lane_ctrl.sv:180, expression]
    replay: mutant 105 (caught): no output differs in 38 runs, 658,774 cycles [rtl/lane/lane_contrib.sv:212, operand]
    REPLAY PASS: no output changes with 4 mutants, the unchanged copy matches, and every caught control differs (1) (3.0 min)

Not run
-------

Random start states were not replayed. The simulator draws each register's
random start from its own hierarchical name, so the original and the copy
cannot share one, and only the all-0 and all-1 starts are the same in
both. The stress stimuli's resets in mid-traffic start from states that
both copies reached together. No stimulus goes outside the specification
(a reset shorter than 8 cycles, for example), and none holds enough blocks
for the hold count to saturate, so the lane's survivor 0 and the top's
survivor 17 stay unreached, as the survivor record expects. The
derivative's survivors wait for its mutants check.

The runs used the RTL of commit ``e2b5b54`` with the short-block floor for
seven and eight lanes in ``rtl/top/top_ingress.sv``, which changes nothing
at six lanes but moves that file's lines after line 92 by four. The top's
caught mutants 3 and 96, which name such lines, were therefore refused as
not found. No survivor is in that file.

The eight-lane derivative
-------------------------

The derivative's whole sign-off run at ``c43b513`` caught 26 of 30 mutants
and 18 of 20 in control logic, which meets both bars; its run at
``d3a8303`` drew the same mutants and left the same survivors. Its survivors are 6,
7, 15 and 18, and control 92 and 95
(``build/signoff/ekf_tracker8/mutants/mutants.csv``). The replay of them
with the derivative's twelve cases and eight stress stimuli ran as::

    make mutant-replay REPLAY_CSV=build/signoff/ekf_tracker8/mutants/mutants.csv REPLAY_DESIGN=designs/ekf_tracker8.json REPLAY_OUT=build/replay/ekf_tracker8 REPLAY_JOBS=3

and ended ``REPLAY FAIL``::

    replay: survivor 92: ERROR change not applied: rst_q not found in 'posterior[4] <= '0' or the logic of u_tracker.u_solver.posterior
    replay: baseline: no output differs in 40 runs, 713,964 cycles
    replay: survivor 6: no output differs in 40 runs, 713,964 cycles [rtl/lane/lane_buffer.sv:23, expression]
    replay: survivor 7: outputs differ in 16 of 40 runs, first at cycle 30981 of stress_1 from start 0 (st_data) [rtl/top/band_stage.sv:116, operand]
    replay: survivor 15: no output differs in 40 runs, 713,964 cycles [rtl/top/reduce_stage.sv:41, operand]
    replay: survivor 18: outputs differ in 40 of 40 runs, first at cycle 284 of workload_l8 from start 0 (st_data) [rtl/top/solver_scale.sv:23, constant]
    replay: survivor 95: no output differs in 40 runs, 713,964 cycles [rtl/top/reduce_stage.sv:41, expression]
    replay: control 0: outputs differ in 30 of 40 runs, first at cycle 1436 of workload_l8 from start 0 (st_data), as a caught mutant must [rtl/lane/lane_stats.sv:122, operand]
    REPLAY FAIL: survivor 7, survivor 18, survivor 92 (4.6 min)

Each of the three is a finding of the replay, not of the design, and each
stays listed:

* Survivor 7 (the west band's statistics gate without its reset term)
  changes ``st_data`` only between a reset and the first word after it,
  after statistics reads. The stress stimuli compare every cycle, valid or
  not, and see it. The interface leaves that word undefined, so a bench that
  follows the specification can't check it (``runs/mutant_survivors.rst``).
* Survivor 18 is one ``$mux`` of a width table, the entry of one loop index.
  The replay changes the constant on its line for every index, a wider
  change than the check's, and that wider change shows in every run. The
  check's own mutant needs a scaled value of magnitude 256 to 511, which no
  input reaches (``runs/mutant_survivors.rst``). The replay can't yet narrow
  a change to one loop index, which is a weakness of the replay.
* Survivor 92 names an operand (``rst_q``) that is another instance's net,
  which the replay refuses to guess, so it fails on it as it must.

The gate survivors 6, 15 and 95 change no port, as at the released top.
