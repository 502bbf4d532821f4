Previewed blocks after a short block
====================================

A previewed block issues at the later of ``l + P`` and the loop's matrix of
the block before (interface, *Normal operation*). The preview solver takes a
block's sums only once the frame terms of the block before are ready, 18
cycles after that block starts to issue in cycle ``s'``, so the verdict can
come as late as ``s' + 43``. The loop's increment of a block before of
``N'`` symbols comes in ``s' + N' - 8 + D + L``. With ``D + L`` of 31 (six
lanes) a block before of fewer than 20 symbols that waits for the loop let
the verdict bind, and the previewed block issued late; at exactly 20 the
verdict met the increment in one cycle, and the block before's word left a
cycle late although the two terms differed. With seven or eight lanes the
same held below 19 and at 19.

The runs ``short_before`` (six lanes), ``short_before_l7`` and
``short_before_l8`` send, for each length from 1 to 24, a 64-symbol block
whose preview fires, a block of that length right behind it (it waits in
the lanes for the loop), and a block of 48 symbols (37 with seven lanes, 34
with eight) at the acceptance floor. The testbench
times every state word and lets a word be a cycle late only where the next
block is previewed and its two terms are equal.

Before and after
----------------

The first row ran the new runs and testbench on the previous RTL, model and
rule (``445c80d``), the second on the commit that adds ``short_before_l7``:

.. list-table::
   :header-rows: 1

   * - Rule
     - ``short_before`` (6 lanes)
     - ``short_before_l7``
     - ``short_before_l8``
   * - previewed whatever the block before
     - BENCH FAIL, 20 words late (19 by up to 5 cycles, the 20-symbol
       block's own word by one)
     - BENCH FAIL, 19 words late, by up to 18 cycles, the last the
       19-symbol block's own word by one
     - BENCH FAIL, 18 words late, by up to 18 cycles
   * - previewed only after a block of 21 symbols or more
     - BENCH PASS, 72 words timed, 28 previewed
     - BENCH PASS
     - BENCH PASS, 72 words timed, 28 previewed

From the first run's log::

    cycle 455: ERROR state word 2 left 127 cycles after the last symbol of its previewed block, expected 122
    cycle 8700: ERROR state word 58 left 159 cycles after the last symbol of its           block, expected 158
    bench: short_before: 90 words, 0 mismatches, 20 errors

and from the eight-lane run::

    cycle 444: ERROR state word 2 left 136 cycles after the last symbol of its previewed block, expected 118
    bench: short_before_l8: 94 words, 0 mismatches, 18 errors

Two RTL assertions now hold the argument: the frame terms are ready 19
cycles after ``frame_valid``, and a verdict whose sums waited for the frame
comes before the loop's increment of the block before. With the new RTL and
the rule turned off (every block before counted as long), the second fails
in the first round of each of the three runs::

    [339000] %Error: jm_select.sv:152: Assertion failed in ekf_tracker_tb.dut.u_select: 'assert' failed.

and with ``FRAME_CYCLES`` set to 17 the first fails in ``workload``::

    [228000] %Error: ekf_tracker.sv:861: Assertion failed in ekf_tracker_tb.dut: 'assert' failed.

The rule now takes the preview from a block whose block before has fewer
than 21 symbols (specification, *Blocks* and *Lane sequencing*; design
review row P9). Six cases changed their words where a block followed a short
one (``full_scale``, ``loss_of_signal`` and ``short_loop`` at six and eight
lanes, ``bank_reuse_l8``), and ``bank_reuse_l8`` now sends a second
64-symbol block so that its second round still starts with a previewed
block. Every bench run at six, seven and eight lanes passes, and so do the
model's tests.

Layout
------

The rule adds one flag register and a compare to the top's ingress. The
six-lane top's synthesis gives 79,465 cells (79,544 before the rule), and
its central units still fit the central region that the lane's outline
leaves, so its outline is unchanged. The derivative synthesizes to 86,139
cells and 12,096.6 um2 of its own (85,479 and 12,032.8 um2 on the previous
RTL, ``445c80d``), and its central units to 10,034.5 um2 with scan flops.
At 60% of the lane's 96.66 um that needs 173.0 um, just over 40 pitches of
4.32 um, so the floorplan takes 41 (177.12 um) and the 7:1 strip grows to
1,154.304 x 165.24 um (190,737 um2, against 189,403 um2 for the previous
outline). The row stands in ``signoff/pending``::

    Top area with scan flops: 13062.6 um2, of which 10034.5 um2 in the central units
    Central region: 177.120 um wide, 177.120 um needed at 60%; spine 58.32 um
    Top outline: 1154.304 x 165.240 um, 6.99:1
