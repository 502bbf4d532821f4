Bank reuse at eight lanes
=========================

Design review row E1 found that at eight lanes, where ``D + L`` is 32, a
64-symbol block with a write of ``BLOCK_LEN`` = 16 inside it, followed by
16-symbol blocks 48 cycles apart, would accept the fourth block into the
second block's bank in the cycle that the second starts to issue. The
acceptance rule's floor for short blocks became 49 cycles at seven or eight
lanes (``top_ingress`` loads its holdoff with 48 there), and the reference
model took the same rule. This record covers the case that drives the
sequence and what the previous rule did with it. The write-side preview
(``runs/lightning.rst``) later raised the floor to 68 cycles at six lanes
and 69 at seven or eight, which the section The floor with the preview
records.

The case
--------

``bank_reuse_l8`` (``model/gen_cases.py``, committed in ``tests/cases``)
runs the sequence twice after ready. A 64-symbol block arrives at the full
rate with ``BLOCK_LEN`` = 16 written after its 32nd symbol. The first short
block's first symbol follows the long block's last symbol in the next cycle,
so it waits in the lanes for the long block's matrix. Ten short blocks then
follow with first symbols 48 cycles apart, the six-lane floor, of which the
eight-lane rule accepts every second one. After an idle gap the sequence
repeats with the short blocks 49 cycles apart, all of them accepted, which
is the least margin that the rule allows. Every counter is read at idle. The
model gives 17 state words and 5 drops.

Before: the previous rule
-------------------------

The bench was built around ``ekf_tracker8`` on a copy of the RTL under
``build/`` whose ``rtl/top/top_ingress.sv`` is the file at ``e2b5b54``, with
the previous floor of 48 at every lane count. The run fails::

    cycle 381: ERROR word 2 expected 0008ffde3fa202ccfb6604360370005501333a47 got 0008ffde3fa10296fb5c046602a30124014936f2
    cycle 428: ERROR word 3 expected 000cffde3f9103d4fb3804390411ffce010139dc got 000cffde3f9e02f4fb59044a016fff76002b394b
    cycle 428: ERROR state word 3 left 25 cycles after the last symbol of its block, expected 51
    ...
    cycle 1725: stimulus done, 43 of 38 words seen
    bench: 43 words, 36 mismatches, 56 errors
    BENCH FAIL 56

Every error comes from acceptance. The previous rule accepts the short
blocks that come 48 cycles apart, the case's expected words drop every second
one, and from the third word on the words belong to other blocks. No
assertion failed and no word was unknown. The same build passes the same
stimulus when the expected words come from the model with the floor set to
48 at eight lanes, which accepts all 22 blocks::

    bench: 22 state words timed, 20 of them 31 cycles plus their length after the previous word
    bench: 43 words, 0 mismatches, 0 errors
    BENCH PASS

So the previous rule did not collide on this sequence. A copy of the bench
that prints the block start and issue start of lane 0 (``block_start`` and
``issue_start`` in ``lane_ctrl``) shows why. With ``t`` the first symbol of
the first short block (cycle 189), the long block starts to issue 5 cycles
after its last symbol (cycle 193), and the first short block starts when its
matrix arrives, ``63 + D + L`` cycles later, not ``64 + D + L``, because the
long block's first issue cycle is one of its 64. The fourth block reaches
the lane 4 cycles after its first symbol:

.. list-table::
   :header-rows: 1

   * - Lanes and floor
     - First short block starts to issue
     - Fourth block reaches the lane
     - Cycles to spare
     - Bench
   * - 6, floor 48
     - ``t + 98``
     - ``t + 100``
     - 1
     - pass
   * - 8, floor 48 (previous rule)
     - ``t + 99``
     - ``t + 100``
     - 0
     - pass with expected words at floor 48
   * - 8, floor 49 (this rule)
     - ``t + 99``
     - ``t + 102``
     - 2
     - ``BENCH PASS``

The six-lane row comes from the same sequence generated at six lanes on the
current RTL. The figures agree with the bound that the specification derives
(section Lane sequencing), ``2F >= 64 + D + L``. A floor of 48 meets it at
eight lanes with no cycle to spare, so the collision that the review row
describes needs one cycle more. A copy of the RTL with the eight-lane
holdoff load at 46 (a floor of 47), with the short blocks 47 cycles apart,
stops at the lane's check when the fourth block reaches the lane, one cycle
before the first short block starts to issue::

    [262000] %Error: lane_ctrl.sv:216: Assertion failed in ekf_tracker_tb.dut.u_tracker.g_lane[0].u_lane.u_ctrl: 'assert' failed.

After: the floor of 49
----------------------

With the current RTL, ``bank_reuse_l8`` passes, and the first short block of
the second series starts to issue 3 cycles before the fourth reaches the
lane. The floor of 49 gives bank reuse two cycles to spare at seven or eight
lanes, against one at six, and costs short blocks one cycle in 49 there.

All twelve eight-lane runs pass in the derivative's configuration, run with
``--only lock,design,bench`` and without its bump table, which had not been
written yet::

    PASS  bench        15 of 15 items passed, 32 s
    figures: bench_block_cycles=96 bench_min_block_cycles=96 bench_max_block_cycles=96 rtl_simulation_s=0.733

The RTL assertions on ``L`` and on ``64 + D + L`` held in every run. Each
was seen to fail in ``workload_l8`` on a copy of the RTL with its budget one
cycle lower (``ekf_tracker.sv:606`` and ``:611``), so both are met exactly
at eight lanes. The eleven six-lane runs give the same logs as before the
change.

The floor with the preview
--------------------------

A previewed block waits in the lanes for the top's verdict and starts to
issue ``P`` cycles after its last symbol, where every block used to start
after 5. The specification's bound (section Lane sequencing) therefore
became ``2F >= P + 59 + D + L``, which with ``P = 5`` is the bound above.
With ``P`` = 45 at six lanes and 46 at seven or eight, the floor is 68 and
69, one cycle to spare at every lane count. ``top_ingress`` derives its
holdoff from ``P``, and it now loads the floor for every block of up to
``F - 32`` symbols, where it compared with 16 before. ``bank_reuse_l8`` was
regenerated with its short blocks first 68 and then 69 cycles apart. In the
model, the fourth block reaches the lane 2 cycles after the first short
block of the second series starts to issue.

The runs, on the integrated branch at ``d0d2dbf``, Verilator, with the
benches of ``make bench`` and ``make bench-lanes`` under ``build/bench``:

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes and floor
     - Short blocks apart
     - Accepted, dropped
     - Result
   * - ``bank_reuse_l8``
     - 8, floor 69
     - 68, then 69
     - 17, 5
     - ``BENCH PASS``
   * - ``bank_reuse_l8`` generated at six lanes (scratch case)
     - 6, floor 68
     - 68, then 68
     - 22, 0
     - ``BENCH PASS``
   * - the same, on an RTL copy with the floor at 67, expected words from
       the model at 67
     - 6, floor 67
     - 67, then 67
     - 22, 0
     - lane assertion fails

The last run stops at the lane's check that a block is accepted only into a
bank whose issue has started, when the fourth block reaches the lane in the
cycle that the first short block starts to issue::

    [299000] %Error: lane_ctrl.sv:241: Assertion failed in ekf_tracker_tb.dut.g_lane[0].u_lane.u_ctrl: 'assert' failed.

The bench also reports each first symbol 67 cycles after the last accepted
one as under its floor of 68. So the floor of 68 is tight at six lanes, as
49 was at eight lanes before. ``short_loop_l8``, ``short_blocks_l8`` and
``config_phase_l8`` pass on the same eight-lane bench.

Not checked
-----------

* The six-lane cases and the RTL copy with the floor at 67 were scratch
  files under ``build/`` and were not committed. No committed case drives
  the worst case of bank reuse at six or seven lanes.
* The lane-level cycle figures come from scratch copies of the bench and the
  RTL, which were not committed. The sign-off bench may not reach inside the
  design.
* Sixty random block sequences at the previous floor, with lengths from 1 to
  64 and first symbols at the limit, passed on the previous rule at eight
  lanes with at least one cycle between a bank's issue start and the next
  block start into it. The generator was a scratch script and was not kept.
* Gate-level runs, coverage and mutants of the derivative were not run.
