Pipeline and latency
====================

A block of ``N`` symbols takes ``N`` issue cycles in every lane, then the
lane drain ``D``, then the loop ``L`` to the next Jones matrix in every
lane. The requirements bound ``D + L`` by 32 cycles, and a block of 64
symbols must complete in 96 cycles, the interval at which blocks arrive at
the highest input rate. With six lanes the design has ``D = 7`` and
``L = 24``, so a block of 64 symbols takes 95 cycles and the loop has one
cycle to spare. With seven or eight lanes ``L`` is 25, ``D + L`` is exactly
32 and a block of 64 symbols takes exactly 96 cycles, which is the case of
the derivative ``ekf_tracker8``. The floor of the acceptance rule for short
blocks follows from the preview latency (see Preview below). The RTL checks both figures with assertions
(``ekf_tracker.sv``), and the bench runs ``workload`` and ``workload_l8``
measure 96 cycles between state words.

Lane drain
----------

``D`` counts from the buffer read that issues the last symbol to its
contribution in the accumulators.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work before it
   * - 0
     - buffer read (``u_buffer.u_memory``)
     - issue
   * - 1
     - ``u_derotate.product``
     - 16 products of 16 x 8 bits
   * - 2
     - ``u_derotate`` output ``y``
     - sums, rounding, saturation
   * - 3
     - ``u_slicer`` error, point, ``y``
     - slicing and error
   * - 4
     - statistics read registers, ``update_term``
     - statistics read, with ``t`` formed beside it
   * - 5
     - ``write_word``, weight code and shift; the 22 products
     - forwarding, modify, weight, products of ``y`` and errors
   * - 6
     - ``u_contrib.term``
     - weighting and floor shift
   * - 7
     - ``u_contrib.accumulator``
     - accumulation

Preview sums
------------

``lane_preview`` sums each symbol of a previewed block as the symbol is
written into the buffer, so the sums are complete a few cycles after the
block's last symbol, long before the block issues. Edges count from the pin
register that takes the last symbol.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work before it
   * - 0
     - pin register (``sym_data``)
     - none
   * - 1
     - ``u_preview.level1``
     - rounding to six bits, ten products of 6 x 6 bits
   * - 2
     - ``u_preview`` operands ``s``, ``z1``, ``z2`` and ``w``
     - sums, rounding, saturation
   * - 3
     - ``u_preview.stokes_term`` and ``quartic_term``
     - 23 products of 6 x 6 bits, complex sums
   * - 4
     - ``u_preview`` sums, ``held``, and ``u_contrib.result`` for beat 0
     - accumulation, beat selection

If the last symbol is at the lane's pins in cycle ``p``, the two beats
are on the lane's ``acc_*`` outputs in the first two cycles from ``p + 5``
on in which ``acc_valid`` does not pulse for decision-directed sums. Beat 0
is there in ``p + 5`` unless such a pulse takes that cycle, and beat 1
follows in the next free cycle. The sums take four cycles from the last
write into the buffer to the first beat. Pulses of decision-directed sums are at least ``L``
cycles apart, so both beats have left by ``p + 7``. Every lane sends its
beats in the same cycles, a disabled lane with zero sums.

Beat 0 is taken from the adders in the cycle that the sums complete, and
from the sums in the next cycle. Beat 1 is taken from ``held``, a copy of
its eight sums made as they complete. The copy is needed because the
first symbol of the next block can reach the adders one cycle after the
last one, and clear the sums before a delayed beat 1 leaves.

Loop
----

``L`` counts from the last contribution in the accumulators to the new
Jones matrix registered at every lane's pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Cycles
   * - Lane output register (``acc_*``)
     - ``ekf_lane``
     - 1
   * - Reduction stages above the inner lanes, and the register that
       brings each half's sum to the centre
     - ``reduce_stage``
     - 3 (4 with seven or eight lanes)
   * - West + east + prior
     - ``reduce_root``
     - 1
   * - Solve
     - ``ekf_solver``
     - 12
   * - Jones matrix update
     - ``jones_rebuild``
     - 5
   * - Broadcast register at the quarter point
     - ``jm_broadcast``
     - 1
   * - Lane pin register (``jm_*``)
     - ``ekf_lane``
     - 1

Solve stages
~~~~~~~~~~~~

Cycle 0 holds ``lambda_valid``. Each row is one register stage. Every
product of more than 18 x 12 bits is split into partial products in one
stage and summed in the next.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - normalize Lambda and B into the multiplier operands
   * - 2 and 3
     - cofactor partial products, then cofactor sums
   * - 4
     - normalize the cofactors
   * - 5 and 6
     - partial products, then ``D`` and ``U``
   * - 7
     - leading one of ``D``, seed table, normalize ``U``
   * - 8
     - seed error, partial products with the seed, hold test, output shift
   * - 9
     - Newton correction, sums with the seed
   * - 10 and 11
     - partial products with the correction, then ``Cm R`` and ``Um R``
   * - 12
     - scale and clamp: ``delta``, held, ``eP``, trace

The next prior is inverted through the same twelve multipliers, starting 13
cycles after ``lambda_valid``, and is ready 14 cycles after the increment.
The next block's sums can reach the root 19 cycles after the increment at
the earliest (a one-symbol block), so the root does not wait under the
acceptance rule. It still waits for ``prior_ready`` as an interlock.

Jones matrix update stages
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - squares of ``delta``, ``delta`` times ``s``
   * - 2
     - ``rho`` and ``sigma`` scaled by ``s``
   * - 3
     - partial products with ``p`` and ``q``
   * - 4
     - sums of the products
   * - 5
     - rounding: ``p``, ``q``, ``jm_data``, ``jm_valid``

The norm step ``s`` is formed two cycles after ``jm_valid``, off the loop.

Preview
-------

A previewed block starts to issue at the later of two times: ``P`` cycles
after its last symbol at the pins, when its verdict binds, and the cycle in
which the loop's matrix of the block before it reaches the lanes, as for
every block. ``P`` is ``17 + EAST_LANES + V``, where ``V`` is the preview
solver's delay from its sums to its verdict and ``EAST_LANES`` is 3 with six
lanes and 4 with seven or eight.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles after the last symbol at the pins
   * - The last symbol reaches the ingress (``preview_last``)
     - 2
   * - The lanes send the beats, in cycles 8 and 9 at their outputs, or one
       later when a beat meets the sums of the block before
     - 10 at the latest
   * - The reduction and the root hold the second beat
       (``beats_valid``)
     - ``10 + EAST_LANES`` at the latest
   * - The solver takes the sums (``sums_valid`` of ``preview_solver``),
       in every case at this time once the frame is ready
     - ``10 + EAST_LANES``
   * - Verdict
     - ``10 + EAST_LANES + V``
   * - Preview pass through the Jones matrix update, or the wait of the
       same length when the preview does not fire
     - 5
   * - Broadcast register and lane pin register, then issue
     - 2

The sums are handed over at the later time in every case, so that ``P``
does not depend on the data. A block's frame is the matrix of the block
before it, so the solver takes a block's sums only once that matrix is
decided, given to it (``frame_valid``, one cycle after the decision) and
its frame terms are ready (``frame_ready``). A block whose sums wait for
the frame issues later than ``P``, and the loop term must cover that wait:
the frame terms and the verdict together must end before the loop's
increment of the block before, at most ``N' - 8 + D + L`` cycles from
``frame_valid``, with ``N'`` the length of the block before. They take 44,
so a block is previewed only after a block of at least 21 symbols
(``top_ingress``, ``PREVIEW_AFTER`` in ``ekf_tracker.sv``).

The preview pass and the loop pass share the update. A pass starts in the
cycle of its increment or verdict, the preview pass only when the preview
fires. When both start in one cycle the preview pass goes first and the loop
pass follows one cycle later. The loop's broadcast keeps its own time, so in
that case the lanes get the preview's matrix in the cycle in which the
loop's matrix would have reached them, and only the state word of the block
before comes one cycle late. Every previewed block therefore issues exactly
``max(l + P, t + 7)``, with ``l`` its last symbol and ``t`` the cycle of the
block before's increment (``delta_valid``).

The decided matrix becomes the base of both passes in the cycle of its
broadcast (or, for a block that is not previewed, once the loop's matrix is
out and the block has reached the ingress), and the norm step of the base
is formed in the five cycles after it.

The preview solver gives ``V`` = 25, so ``P`` is 45 with six lanes and 46
with seven or eight, and the floor ``F`` is ``ceil((P + 59 + D + L) / 2)``,
68 and 69. The RTL derives both from ``VERDICT_CYCLES`` in
``ekf_tracker.sv``, and an assertion holds the solver to that delay.

Preview solver stages
~~~~~~~~~~~~~~~~~~~~~

``preview_solver`` runs two programs on six shared multipliers, each of which
takes an issued product through an operand, a product and a sum register.
The frame program starts with ``frame_valid`` and issues 16 steps in cycles
1 to 16, and its last terms are written in cycle 18, so ``frame_ready``
rises 19 cycles after ``frame_valid``. The block program and the rest of the
verdict take the cycles below, counted from ``sums_valid``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - normalize the sums to 18 bits, and start the block program
   * - 1 to 11
     - issue the block program's 11 steps
   * - 13
     - write its last terms (``C`` and ``e``)
   * - 14
     - form the pairs, and start the three CORDICs
   * - 15 to 21
     - CORDIC, two steps a cycle
   * - 22
     - round, turn and clamp the angles into ``beta``
   * - 23
     - squares of ``d``
   * - 24
     - product with ``N`` and compare with the limit
   * - 25
     - ``verdict_valid`` and ``fire``

The frame terms and the verdict together take 44 cycles, within the 44
that a block before of 21 symbols allows at six lanes (45 at seven or
eight).

Timing contracts between units
------------------------------

* The solver holds ``delta``, held, ``p_exponent`` and ``p_trace`` from
  ``delta_valid`` until its next block, and ``state_out`` reads them there.
  The update reads ``delta`` one cycle after ``delta_valid`` when the
  preview pass takes the update first.
* The top reads the preview's ``beta`` and ``fire`` only in the cycle of
  ``verdict_valid``. The preview solver must keep ``frame_ready`` low from
  the cycle after ``frame_valid`` until the new frame's terms are ready.
* ``clamped`` belongs to the block's own prior in the ``delta_valid`` cycle
  and to the next prior from the following cycle, where ``cfg_parser``
  counts ``CLAMP_COUNT``.
