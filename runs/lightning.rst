Lightning-rate rotation
=======================

State-of-polarization transients of up to 5.1 Mrad/s in Stokes space have
been measured on aerial fiber and correlated with lightning strikes ("Field
measurements of SOP transients in OPGW, with time and location correlation
to lightning strikes", Optics Express 25(9), 2017). A 64-symbol block at the
full rate takes 96 cycles (87.3 ns), so that rate is 0.445 rad on the
Poincare sphere, or 0.2225 rad of Jones rotation, per block. The tracker of
release 1.3 lost lock on it. The write-side preview described below now
follows it at six, seven and eight lanes.

The cases
---------

``model/gen_cases.py`` writes two cases, ``lightning_a`` and
``lightning_b`` (two fixed seeds), each also at seven and eight lanes
(``_l7``, ``_l8``). Each lane gets a 64-QAM pair (levels -56 to +56 in
steps of 16) through a unitary channel ``H = exp(j(t1 S1 + t2 S2 + t3 S3))``
that is constant within a block, with Gaussian noise of 1.5 input LSB on
each component, rounded to 8 bits. The registers keep their reset values and
the symbols come at the full rate.

* Blocks 0 to 29: ``t`` within 0.06 rad of 0.
* Blocks 30 to 34: ``t`` moves by 0.2225 rad along a fixed random unit axis
  at each block.
* Blocks 35 to 234: ``H`` stands still.

The testbench takes the matrix ``J`` of each state word and measures the
residual, the rotation angle of ``J H`` from the nearest of the eight
symmetries of 64-QAM in SU(2). A run passes only if the residual is below
0.05 rad in every block from 30 on and below 0.01 rad in each of the last 20
blocks, and if every state word and its cycle equal the reference model's.
``recovery`` and ``recovery_l8`` turn the channel by 0.5 rad a block, twice
the rate that the design follows, in blocks 30 to 34, and check that the
tracker locks again within 0.01 rad from block 37.

Before: the decision-directed loop alone
----------------------------------------

``make bench-lightning`` in CI at ``60ce70d``, the design of release 1.3.
Every run failed both checks, and every state word equalled the reference
model's, so the specified loop itself did this::

    lightning_a        0.65 s  BENCH FAIL 2
        follow from block 30: worst residual 0.8943 rad in block 35, limit 0.05, 205 blocks over
        lock in the last 20 blocks: worst residual 0.3009 rad in block 227, limit 0.01, 20 blocks over
    lightning_b        0.65 s  BENCH FAIL 2
        follow from block 30: worst residual 0.8262 rad in block 33, limit 0.05, 205 blocks over
        lock in the last 20 blocks: worst residual 0.3097 rad in block 219, limit 0.01, 20 blocks over
    lightning_a_l7     0.69 s  BENCH FAIL 2
    lightning_b_l7     0.49 s  BENCH FAIL 2
    lightning_a_l8     0.85 s  BENCH FAIL 2
    lightning_b_l8     0.86 s  BENCH FAIL 2

The loop hardly moved while the channel rotated, and the residual grew by
nearly the whole step at each block (0.21, 0.41, 0.63 and 0.85 rad in blocks
30 to 33 of ``lightning_a``). Once the channel stood still it fell slowly,
from 0.89 to 0.30 rad over 160 blocks, and then rested about 0.30 rad from
the nearest symmetry. The seven- and eight-lane runs gave the same figures
within 0.01 rad.

The cause is the loop's reach. Each block's increment is solved from
decisions taken with the previous block's matrix, and it is clamped at
0.125 rad. The model test ``test_loop_follows_without_preview`` shows that
the loop alone follows 0.06 rad a block and loses lock at 0.07 rad, far
below the 0.2225 rad of the measured transient.

The fix: a blind preview on the write side
------------------------------------------

While a lane writes a block into its buffer, it sums 16 fourth-order moments
of the raw symbols, which need no decisions, and sends them to the top in
two extra beats on ``acc_*``. The top rotates the sums into the frame of the
matrix that the previous block used, solves three angles ``beta`` for the
error of that matrix against the new block's channel, modulo the symmetries
of 64-QAM, and tests their size against ``PREVIEW_LIMIT``. When the test
fires, the block is derotated with ``R(beta)`` applied to the previous
matrix and starts from the reset prior. The decision-directed loop, its
solve, its clamp and the state word stay as they were. The specification
gives the arithmetic (section Preview) and the rules below.

* A block is previewed when ``BLOCK_LEN`` times the enabled lanes is at
  least 256 and ``PREVIEW_LIMIT`` (0x07, reset 0x00F6_3E80) is not
  0xFFFF_FFFF. ``PREVIEW_COUNT`` (0x15) counts the blocks that used the
  preview's matrix.
* A previewed block issues at the later of ``l + P`` and the loop's
  matrix of the block before, with ``P`` = 45 cycles at six lanes and 46 at
  seven or eight: 2 to the ingress, ``8 + E`` to hand the beats to the
  preview solver, 25 to the verdict, 5 for the preview pass through the
  Jones matrix update and 2 to the lane pins.
* Bank reuse needs ``2F >= P + 59 + D + L``, so the acceptance floor for
  short blocks rose from 48 and 49 to 68 and 69 (``runs/bank_reuse.rst``).
* When a fired preview's verdict comes in the cycle of the loop's increment,
  the preview pass takes the update first, and only the previous block's
  state word leaves one cycle late.

At the full rate the preview's term is the later one, by two cycles at six
lanes and one at seven or eight, so a previewed block's state word leaves
40 or 41 cycles later than before and the words still leave every 96
cycles.

After
-----

``make bench`` and ``make bench-lanes`` with ``SIM_BUILD=build/bench``,
Verilator, 2 threads, on the integrated branch at ``d0d2dbf``. Every run
passes, and every word and its cycle equal the model's. The residual lines::

    rotation,lightning_a,lightning_b,recovery   2.40 s  BENCH PASS
        follow from block 30: worst residual 0.0102 rad in block 33, limit 0.05, 0 blocks over
        lock in the last 20 blocks: worst residual 0.0033 rad in block 234, limit 0.01, 0 blocks over
        follow from block 30: worst residual 0.0042 rad in block 134, limit 0.05, 0 blocks over
        lock in the last 20 blocks: worst residual 0.0035 rad in block 230, limit 0.01, 0 blocks over
        lock again from block 37: worst residual 0.0038 rad in block 38, limit 0.01, 0 blocks over
    lightning_a_l7     0.97 s  BENCH PASS
        follow from block 30: worst residual 0.0084 rad in block 33, limit 0.05, 0 blocks over
        lock in the last 20 blocks: worst residual 0.0036 rad in block 226, limit 0.01, 0 blocks over
    lightning_b_l7     0.97 s  BENCH PASS
        follow from block 30: worst residual 0.0051 rad in block 34, limit 0.05, 0 blocks over
        lock in the last 20 blocks: worst residual 0.0028 rad in block 232, limit 0.01, 0 blocks over
    lightning_a_l8     1.09 s  BENCH PASS
        follow from block 30: worst residual 0.0075 rad in block 33, limit 0.05, 0 blocks over
        lock in the last 20 blocks: worst residual 0.0030 rad in block 226, limit 0.01, 0 blocks over
    lightning_b_l8     1.05 s  BENCH PASS
        follow from block 30: worst residual 0.0039 rad in block 134, limit 0.05, 0 blocks over
        lock in the last 20 blocks: worst residual 0.0026 rad in block 225, limit 0.01, 0 blocks over
    recovery_l8        0.50 s  BENCH PASS
        lock again from block 37: worst residual 0.0036 rad in block 38, limit 0.01, 0 blocks over

.. list-table:: Largest residual in rad
   :header-rows: 1

   * - Case
     - From block 30, before
     - From block 30, after
     - Last 20 blocks, before
     - Last 20 blocks, after
   * - ``lightning_a``
     - 0.8943
     - 0.0102
     - 0.3009
     - 0.0033
   * - ``lightning_b``
     - 0.8262
     - 0.0042
     - 0.3097
     - 0.0035
   * - ``lightning_a_l7``
     - fail
     - 0.0084
     - fail
     - 0.0036
   * - ``lightning_b_l7``
     - fail
     - 0.0051
     - fail
     - 0.0028
   * - ``lightning_a_l8``
     - fail
     - 0.0075
     - fail
     - 0.0030
   * - ``lightning_b_l8``
     - fail
     - 0.0039
     - fail
     - 0.0026

The preview fired on each of the five moving blocks in every lightning run,
and at rest now and then on the noise of the constellation (10 blocks in
all in ``lightning_a``, 6 in ``lightning_a_l8``). The other bench runs pass
as well: the eleven other six-lane runs in ``make bench`` (4.04 s in all),
and ``workload_l7``, ``reset_in_loop_l7``, ``workload_l8`` and
``reset_in_loop_l8`` in ``make bench-lanes`` (5.80 s in all). The timing
lines of the bench show the issue rules at work::

    workload_l8:    20 state words timed, 20 previewed, 0 left 31 cycles plus their length after the previous word, 0 a cycle late before a preview
    config_phase:   25 state words timed, 17 previewed, 9 left 30 cycles plus their length after the previous word, 1 a cycle late before a preview

In the reference model, ``test_steady_rotation_with_preview`` holds a
steady 0.25 rad a block for 50 blocks along six random axes: within 0.0221
rad at eight lanes, and at six lanes within 0.05 rad in 299 of 300 blocks,
with one block at 0.131 rad that the next block removes. A scratch run at
0.35 rad a block with the same seeds passed the test's limit of 0.15 rad on
four of the six axes at six lanes, so the test was seen to fail.

Not run or not checked
----------------------

* No run drives a previewed block whose sums reach the top before the
  matrix of the block before is decided (the frame-bound verdict). The
  rule rests on the latency sum (44 cycles of frame terms and verdict
  against 57) and the solver's assertions, and no bench case checks it.
* The tie of a fired verdict with the loop's increment occurs once, in
  ``config_phase`` at six lanes. No run drives it at seven or eight lanes.
* ``make gate-faults`` was not run. Its list (``tests/cases/gate_faults.txt``)
  has no lines yet for the preview's clock gates in the lane and the top,
  so it will report them as gates without a failing run.
* The four-state simulation, gate-level runs, coverage and mutants were not
  run on the integrated design, nor any synthesis or layout. The area and
  timing of the preview solver and of the lane's preview are not known
  yet, and the cell counts of the specification predate them.
