Lightning-rate rotation
=======================

State-of-polarization transients of up to 5.1 Mrad/s in Stokes space have
been measured on aerial fiber and correlated with lightning strikes ("Field
measurements of SOP transients in OPGW, with time and location correlation
to lightning strikes", Optics Express 25(9), 2017). A 64-symbol block at the
full rate takes 96 cycles (87.3 ns), so that rate is 0.445 rad on the
Poincare sphere, or 0.2225 rad of Jones rotation, per block.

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

The generator writes each block's ``H`` beside the stimulus
(``tests/cases/lightning_*.channel``). The testbench takes the matrix ``J``
of each state word and measures the residual, the rotation angle of ``J H``
from the nearest of the eight symmetries of 64-QAM in SU(2). A run passes
only if the residual is below 0.05 rad in every block from 30 on, so that
the estimate follows the rotation, and below 0.01 rad in each of the last
20 blocks, so that the loop has locked again. The state words are also
compared with the reference model's, as in every other run.

Result
------

``make bench-lightning`` in CI at ``60ce70d``, the design of release 1.3:
every run fails both checks, and every state word equals the reference
model's, so the specified loop itself does this.

::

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

.. list-table:: Residual in rad, six lanes
   :header-rows: 1

   * - Case
     - Block 29
     - 30
     - 31
     - 32
     - 33
     - 34
     - 35
     - Worst of the last 20
   * - ``lightning_a``
     - 0.0021
     - 0.2085
     - 0.4095
     - 0.6278
     - 0.8470
     - 0.8902
     - 0.8943
     - 0.3009
   * - ``lightning_b``
     - 0.0011
     - 0.2170
     - 0.4233
     - 0.6350
     - 0.8262
     - 0.6557
     - 0.6491
     - 0.3097

The loop hardly moves while the channel rotates: the residual grows by
nearly the whole step at each block. Once the channel stands still it falls
slowly, from 0.89 to 0.30 rad over 160 blocks in ``lightning_a``, and then
rests about 0.30 rad from the nearest symmetry to the end of the run. The
drop at block 34 of ``lightning_b`` is the channel coming nearer another
symmetry, not the loop catching up. The seven- and eight-lane runs give the
same figures within 0.01 rad.

The residual check was seen to pass on a case at 0.02 rad per block (worst
0.0057 rad from block 30), also with the channel offset by ``j S2``, which is
a symmetry, and to fail on a case without its channel file and on one with a
broken channel line.

The runs are listed misses (design review, row L1). CI runs them at each
lane count and passes only while all six still end in ``BENCH FAIL``; a run
that passes or can't run fails CI. They are not in the sign-off bench lists.
