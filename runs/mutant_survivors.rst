Mutant survivors: the check's own verdicts
==========================================

The release runs of release 1.1 (``signoff run --release`` at ``6b77e95``,
``runs/clock_gating.rst``) leave five survivors at each level. This record
reads, for each one, what the mutants check itself concluded: its
equivalence proof (``mutants/proofs/proofN.log``), its set-aside analysis
(``spreadN.log``) and its bench runs. The RTL and the benches have not
changed since, and the release runs of release 1.2 at ``76a7a9d`` drew the
same mutants, left the same survivors and again stopped every proof of the
top's survivors with an empty log. The whole run of the ECO top at
``178d615`` tried them once more, with the same draw: again 25 of 30, every
survivor's proof log empty at the 20 s limit, and the same set-aside frames
as in the table below. The release runs of both tops in ``make signoff`` at
``2158cfc`` (release 1.3, ``runs/tracker8.rst``) tried them again with the
same draw and gave the same result: 25 of 30 and 17 of 20 in control, every
proof log of the top's mutants empty, and set-aside frames 5, 9, 0, 11 and 8
for survivors 1, 6, 10, 27 and control 100.

What the logs show
------------------

Every proof at the top was stopped at its CPU limit of 20 s
(``prlimit --cpu=20 ... dprove``) before it printed a line: all eight
``proofN.log`` of the top's survivors are empty. So the check could neither
replace a survivor as proved equivalent nor show a trace that changes an
output. An empty log shows no progress either, so no survivor was given
more time. The lane's proofs ran to an end:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Proof log
     - Set-aside log
   * - top 1
     - lane 0's pipeline gate enable stuck at 1
     - empty (time-out)
     - ``Output 0 of miter "spread" was asserted in frame 5``
   * - top 6
     - a reduction stage gate forced open (its reset term stuck at 1)
     - empty (time-out)
     - asserted in frame 9
   * - top 10
     - bit 3 of lane 4's slicer point register inverted, which addresses
       the statistics SRAM
     - empty (time-out)
     - asserted in frame 0
   * - top 17
     - ``HOLD_COUNT`` saturation compare stuck, so the count wraps
     - empty (time-out)
     - still running at frame 54 when stopped
   * - top 27
     - variance bit 29 stuck at 0 in the leading-one search
     - empty (time-out)
     - asserted in frame 11
   * - top 93, 100, 102 (control)
     - prior sum gate and a stage gate's reset term; the prior interlock
     - empty (time-out)
     - 100 asserted in frame 8; 93 and 102 still running when stopped
   * - lane 0
     - no reset of ``result_load``
     - ``No output failed in 4 frames``, conflict limit reached
     - asserted in frame 75
   * - lane 3
     - buffer SRAM gate not opened in reset
     - ``Output 0 ... was asserted in frame 0. Networks are not
       equivalent``
     - asserted in frame 0
   * - lane 4, 31
     - bits 11 and 5 of the derotator's saturation value 2047
     - ``No output failed in 4 frames``, conflict limit reached
     - asserted in frame 7
   * - lane 5
     - statistics SRAM gate enable stuck at 1
     - ``No output failed in 4 frames``, conflict limit reached
     - asserted in frame 65

Lane 3's proof found a difference in the first cycle from a start of
zeros. Every lane output is a register, so that difference lies on the cut
out SRAM's clock pin during reset, a RAM pin while idle. The set-aside
analysis still asserts, because the buffer's ``high_half`` register, behind
the same gate, also misses its reset-cycle edges.

What a test can reach
---------------------

No survivor changes anything at the top's ports that the specification
lets a test provoke, so no bench test was added. This rests on reading the
RTL at each mutation against the specification, and on the survivor replay
(``make mutant-replay``, ``runs/mutant_replay.rst``). The replay applied
each survivor's change, as the mutants check describes it, to a copy of
the RTL, and ran the copy beside the original on the eleven committed
cases and on eight seeded stress stimuli of 36,000 cycles (mid-traffic
resets of 8 to 20 cycles with symbols driven during reset, every register
written, small ``P_CLAMP`` and large ``DET_FLOOR``, traffic over the
two-in-three rate limit, lane enables toggled), each from an all-0 and an
all-1 start. No output port of any survivor, at the top or in the lane,
differed in any cycle of its 38 runs, valid or not. The lane's mutants 4
and 31 left the top's ports unchanged as well. Caught mutants replayed the
same way differed, and random power-up states were not replayed, because
the two copies cannot share one.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no test reaches it
     - Verdict
   * - top 1, 6; control 93, 100; lane 5
     - a gate forced open or a gate's reset term: nothing reads the extra
       loads before the next valid reloads the registers
     - ``tool:`` a change that the check replaces when its proof finishes,
       undecided at the time-out. The gate assertions fail on each in RTL
       bench runs, and ``make gate-faults`` sees every assertion fail
   * - top 10
     - the SRAM's words are relabelled alike for read, forwarding and
       write, and initialization writes the same word everywhere
     - ``tool:`` one address bit inverted at every symbol access,
       undecided at the time-out. The set-aside analysis differs in frame
       0, most likely because the initialization writes keep the true
       address
   * - top 17
     - it shows after 2^32 - 1 held blocks, at least 2e11 cycles
     - no test reaches it
   * - top 27; lane 4, 31
     - they need a variance of 2^30, or a derotated component over 2047,
       and with the unit-norm matrix that the top always sends a variance
       stays under 2^28 and no component saturates
     - no test from the top reaches them; the lane's bench catches 4 and
       31, but an extra bench does not count at a release
   * - control 102
     - the root never waits for the prior under the acceptance rule, so the
       interlock never acts
     - no test reaches it
   * - lane 0
     - it needs a lane reset of one cycle, and the specification asks for
       at least eight
     - no test reaches it
   * - lane 3
     - only the SRAM clock and ``high_half`` differ in reset, and
       ``high_half`` is loaded again before it is used
     - no test reaches it; ``memory_gate_reset`` fails in the top's
       ``reset`` and ``lane_disable`` runs

The bench built with the survivors applied to a copy of the RTL, with
assertions on, failed every run for 1, 6, 93 and lane 5
(``pipeline_gate_edge``, ``gate_edge``, ``sum_gate_edge``,
``memory_gate_edge``) and the ``reset`` and ``lane_disable`` runs for 100
and lane 3 (``gate_reset``, ``memory_gate_reset``). The sign-off's mutant
runs leave assertions out, so these failures do not count there.

Not run: a second mutants run with more time for the proofs, since none of
their logs showed progress.

The eight-lane derivative
-------------------------

``ekf_tracker8`` builds the same RTL with eight lanes, so its mutants check
draws its own mutants over the eight-lane hierarchy. Its first function run
caught 24 of 30 (26 needed) and 18 of 20 in control logic (14 needed). Each
survivor was read against the RTL and the specification. Each was also
applied to a copy of the RTL and simulated with the twelve eight-lane cases
and with stimuli written for it, and ``st_valid`` and ``st_data`` were
compared with those of the original RTL in every cycle, with assertions off
as in the check's own mutant runs.

.. list-table::
   :header-rows: 1
   :widths: 12 24 46 18

   * - Survivor
     - Change
     - Finding
     - Verdict
   * - 4
     - bit 0 of ``J11r * x1r`` stuck at 0 in lane 4's derotator
     - The bit reaches ``y`` only when ``J11r`` and ``x1r`` are both odd
       and the real sum lies exactly half a ``y`` LSB below a rounding
       step. The identity's 16384 is even, so no block before the first
       update can reach it. ``full_scale_l8`` now ends with a block in
       which every symbol puts one derotated component exactly half an LSB
       below a slicer boundary, with odd X samples, sent once the matrix
       has an odd ``J11r``. The mutant moves those components to the
       other side of the boundary.
     - caught by ``full_scale_l8``
   * - 18
     - in scale unit 0, a significant width of 10 bits taken as 2
     - Only a value of magnitude 256 to 511 has a width of 10. Every value
       that the unit scales is an 18-bit operand times ``R``, and ``R`` is
       at least 131,069 for every normalized determinant, so a nonzero
       value is never that small. In the twelve runs the smallest was
       138,741.
     - no input reaches it
   * - 20
     - bit 9 of ``CLAMP_COUNT`` cleared in every cycle without a clamp
     - It needs 512 clamped blocks, which take at least 25,088 cycles at
       the 49-cycle acceptance floor, and the testbench held 16,384
       stimulus cycles a run. The testbench now holds 32,768, and
       ``loss_of_signal_l8`` ends with 500 clamped 8-symbol blocks at a
       ``P_CLAMP`` of -128 (28,254 cycles in all, 0.8 s of simulation).
       With the change made by hand it reads ``CLAMP_COUNT`` as 0x014
       instead of 0x214 in cycle 28,079.
     - caught by ``loss_of_signal_l8``
   * - control 92
     - ``posterior[4]`` without its reset
     - In reset the posterior gate is open, so the mutant loads sum 8 of
       the multiplier bank. The reset clears that bank itself. The operands
       are 0 from the second reset cycle, the sum from the fourth and
       ``posterior[4]`` from the fifth, and a reset lasts at least 8
       cycles. A reset of one cycle leaves a value in ``posterior[4]``.
     - no test reaches it
   * - 6
     - lane 4's buffer gate open outside reset and shut in reset
     - Outside reset the buffer SRAM gets edges with both enables low, and
       ``high_half`` is read only in issue cycles. In reset the SRAM is
       idle either way, and ``high_half`` is loaded again in the first
       cycle after it.
     - ``tool:``
   * - 7
     - the west band's ``u_stat_gate`` without its reset term
     - The copies of the counters of lanes 0 to 3 keep their values through
       a reset. A read-back does not change, because each read packet
       loads the copies again before its word is sampled. The only port
       that changes is ``st_data`` from a reset to the first word after
       it. After reads of ``LANE_BLOCKS`` 0 to 3 and a reset, it holds the
       value 3 where the RTL holds 0. The Interface page leaves that word
       undefined.
     - no test within the specification
   * - 15
     - the last east reduction stage's gate forced open
     - The root takes the stage's sums in the cycle of ``sums_valid``, and
       the extra loads give the same value there. Nothing else reads them.
     - ``tool:``
   * - control 95
     - the same gate's reset term inverted
     - The gate is shut in reset and open after it. The sums have no reset
       and are loaded again before the next block reads them.
     - ``tool:``

With assertions on, the gate assertions fail for 6, 15 and 95 in every
run and for 7 in ``lane_disable_l8`` and ``reset_l8``. The six-lane cases
are unchanged, so the released top's draw and verdicts stand, and the new
block does not change the derivative's draw either.

One more catch is needed for the bar of 26. Survivor 20 can be caught once
the testbench holds at least 32,768 stimulus cycles a run, and survivor 7
once the Interface page defines the word that ``st_data`` holds after a reset.
Neither change has been made, so the clamp test is not among the cases.

The preview
-----------

The write-side preview changes the RTL of the lane and of the top, so
each mutants check draws its mutants again. The function runs below were
made at commit ``6d0f7b4`` with ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants``, ``-j 4`` for the tops and ``-j 2``
for the lane.

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants
     - Control mutants
     - Lines, branches
   * - ``ekf_lane``
     - 27 of 30, 25 by the design's own bench
     - 20 of 20, 18 by the design's own bench
     - 100 %, 100 % (98.7 %, 97.9 % by the design's own bench)
   * - ``ekf_tracker``
     - 25 of 30 (26 needed)
     - 15 of 20
     - 99.7 %, 98.2 %
   * - ``ekf_tracker8``
     - 26 of 30
     - 16 of 20
     - 99.7 %, 98.2 %

The first run of the top at ``d0d2dbf`` caught 21 of 30. Four survivors
were answered with stimulus in the case generator, and the second run
caught them:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Survivor
     - Change
     - Stimulus that catches it
   * - 0
     - lane 5 sends Q4's imaginary part for its real part in beat 0 when
       the beat leaves after the cycle in which the sums complete
     - ``short_loop`` ends with previewed blocks 8 to 24 cycles apart on a
       channel that steps at the lightning rate. The gap of 14 cycles puts
       the decision-directed pulse of one block in the cycle in which the
       next block's sums complete, so every lane sends beat 0 a cycle late.
   * - 20
     - the normalizing shift of the preview sums takes 5 where 4 is the
       smallest that fits
     - ``full_scale`` sends four blocks of X alone at the corners of the
       8-bit range, whose sums need a shift of 4 and whose previews fire.
   * - 26
     - the solver's vector normalization takes a shift of 5 where it needs
       4
     - ``full_scale`` turns the preview off, shrinks the variances on exact
       corner points at ``ALPHA`` 1 and steps the channel by 0.2 rad at
       ``ALPHA`` 8, which brings the information vector to a shift of 4.
   * - 30
     - bit 26 of lane 4's X imaginary variance stuck at 0 in the
       statistics SRAM
     - ``full_scale`` locks onto a matrix whose elements all have real and
       imaginary parts of 1/2 and repeats the extremes at ``ALPHA`` 1, which
       drives that variance above 2^26. The earlier block of extremes now
       reaches only 2^25, because the preview leaves a matrix that mixes
       the inputs less.

Every survivor's proof log at the top is empty again: each proof stopped
at its CPU limit of 20 s before it printed a line.

.. list-table::
   :header-rows: 1
   :widths: 12 40 30 18

   * - Survivor
     - Change
     - Why no test reaches it
     - Verdict
   * - 3
     - lane 0's pipeline gate enable stuck at 1
     - a gate forced open, whose extra loads nothing reads
     - ``tool:``, as survivor 1 of the earlier draw
   * - 10
     - the preview engine marks every write of a block program as its
       last
     - The angle units start again at every pulse, and the last pulse
       comes at the true last write, so the angles, the verdict and its
       cycle are unchanged. Nothing cuts a block program short, because
       the frame of the next block waits for this block's verdict.
     - no test reaches it
   * - 11, control 105
     - a reduction stage gate forced open (its reset term stuck at 1)
     - the stage's sums are loaded again before the next pulse reads them
     - ``tool:``, as survivor 6 of the earlier draw
   * - 14
     - bit 3 of lane 4's Y slicer point inverted, which addresses the
       statistics SRAM
     - the words are relabelled alike for read, forwarding and write, and
       initialization writes the same word everywhere
     - ``tool:``, as survivor 10 of the earlier draw
   * - 22
     - ``HOLD_COUNT`` saturation compare stuck, so the count wraps
     - it shows after 2^32 - 1 held blocks
     - no test reaches it
   * - control 91
     - bit 1 (twice) of multiplier 0's control in block step 10, without
       the issue bit
     - the operand registers load the flags only on an issue
     - no test reaches it
   * - control 99
     - the prior sum gate's reset term inverted
     - the gate is open outside reset and shut in it, and the sum is
       loaded again before it is read
     - ``tool:``, as control 93 of the earlier draw
   * - control 107
     - the engine's ``block_pending`` stuck at 0
     - The matrix selection hands a block's sums to the engine only when
       its frame program is done and no new frame starts, so the block
       program always starts in the cycle of the request and the pending
       flag is never set.
     - no test reaches it
   * - control 108
     - the solver's prior interlock
     - the root never waits for the prior under the acceptance rule
     - no test reaches it, as control 102 of the earlier draw

The lane's survivors are the changes of the earlier lane survivors 0, 3
and 5 (a lane reset of one cycle, the buffer gate's reset term and the
statistics gate forced open), with the same reasons. Two of the lane's
catches come from its own bench alone: mutant 6, the derotator's
saturation value, as before, and mutant 14, bit 10 of the imaginary part
of Q2 in beat 1 stuck at 1. The top reads only the real part of Q2,
whose imaginary part has a coefficient of 0 in every frame, so no test
from the top reaches 14. A release counts the design's own bench alone,
so the lane holds 25 of 30 there, one short of the bar, and none of the
five that the design's own bench misses can show at the top's ports.

The eight-lane top meets both bars. Its survivors are three clock gate
reset terms (11, 21 and control 105), the west band's statistics gate
forced open (12), the scale unit's width of 10 bits (25, as survivor 18
of its earlier draw), lane 6's result gate forced open (control 93),
``posterior[4]`` without its reset (control 94, as control 92 before) and
the preview's beta gate forced open (control 100). They were read against
the RTL but not replayed.

With assertions on, ``make gate-faults`` fails every gate assertion of
the preview but one. The follow gate of the preview engine has a hold
check that no forced enable can fail, because its registers load only
``step`` and ``program_block``, which change only in cycles that the
enable already covers.

The long-block rule
-------------------

Previewing a block only after a block of at least 21 symbols changed no
mutant of either top's draw, but it changed the path of ``full_scale`` and
``full_scale_l8`` after their first 64-symbol block, which follows 16-symbol
blocks and is no longer previewed. Each top lost one catch there. The runs
below are ``signoff run signoff/NAME.toml --only mutants -j 4`` (``-j 3``
for the first run of the eight-lane top), at ``cfcac9f`` and at ``8594343``.

.. list-table::
   :header-rows: 1

   * - Level
     - At ``cfcac9f``
     - At ``8594343``
   * - ``ekf_tracker``
     - 24 of 30 (26 needed), 15 of 20
     - 25 of 30, 15 of 20
   * - ``ekf_tracker8``
     - 25 of 30 (26 needed), 17 of 20
     - 26 of 30, 17 of 20

Top mutant 26 takes a shift of 5 where the solver's vector normalization
needs 4. Only block 51 of ``full_scale`` still needed 4, and there the lost
bit moved the increment by less than a step of its floor (``-1963.415``
against ``-1963.478`` before the floor, ``-1964`` either way). A shift of 5
changes the increment by about 0.06 to 0.13 of its LSB, so a single block
catches it only by chance. The case now shrinks the variances and steps
the channel three times, once about each Stokes axis. Blocks 51, 58 and 65
need a shift of 4, and the seed of the held points is chosen so that the
change reaches words 51 and 58::

    cycle 4666: ERROR word 51 expected 00cc3fd91bf0e522da552247f858e751ff2b1e57 got 00cc3fd91bf0e522da552247f857e751ff2b1e57
    cycle 5324: ERROR word 58 expected 00e83fd81caae7f2d99c22f503e0ff4b19593bd9 got 00e83fd81caae7f2d99c22f503e0ff4b19583bd9
    BENCH FAIL 2

These lines come from the check's own mutant build with mutant 26 selected,
and a copy of the RTL with that change made by hand gives the same two
words.

Eight-lane mutant 18 holds bit 28 of the determinant at 0 in the
reciprocal's leading-one search. Before the rule, three solves of
``full_scale_l8`` had their leading one at bit 28 (blocks 38, 39 and 42),
and afterwards none. ``full_scale`` now ends with three more blocks of X
alone at the corners, with the preview on, and with eight lanes the last
of them fires with a determinant whose leading one is at bit 28. The
mutant build fails ``full_scale_l8`` at word 69 and passes without the
mutant.

The top's five survivors are those of the preview's draw, 3, 10, 11, 14 and
22, and their proof logs are empty again. Two ideas for them were weighed
and dropped:

- A testbench assertion on the preview engine's end-of-program pulse (10),
  and a preload of ``HOLD_COUNT`` near 2^32 - 1 by force or deposit (22),
  both need the testbench to reach inside the design. The check's bench
  rules forbid that, and its mutant runs build the testbench against a
  flattened netlist whose internal nets have generated names, so such a
  reference would not even compile there.
- The gate assertions that fail on 3 and 11 in ``make gate-faults`` are in
  the RTL, which the check reads without assertions.

From the ports, 10 changes nothing: every early pulse restarts the angle
units, which take 7 cycles, the last pulse comes at the true last write,
and block programs are at least the acceptance floor of 68 cycles apart.
22 needs 2^32 - 1 held blocks, at least 2.9e11 cycles at that floor, while
a bench run holds 65,536 stimulus cycles. 3, 11 and 14 keep the reasons in
the table of the preview's draw.
