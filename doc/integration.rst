Integration notes
=================

These notes are for the chip team that places Ambanja-EKF between the 2x2
MIMO equalizer and the derotator. The block's behaviour at its ports is in
``doc/interface.rst``, and its internals in ``doc/specification.rst``.

Placement and neighbours
------------------------

The block is a 7:1 strip. Its south long edge faces the equalizer and takes
the symbol bus, with the bits of lane ``i`` under lane ``i``. Its north long
edge faces the derotator and carries the state word from the middle of the
strip. ``clk``, ``rst_n``, ``scan_en``, ``sym_valid`` and ``sb_cfg`` enter at
the middle of the south edge.

The block routes signals on M1 to M7. M8 and M9 carry only power, and the
chip's grid must connect to the block's M9 straps.

Clocks
------

The block has one clock port. The chip's clock controller must select the
1.1 GHz core clock or the 100 MHz scan shift clock ahead of it. Port budgets
count from the mean clock arrival at the block's port registers. You must
clock the equalizer's output registers and the derotator's input registers
at that same mean arrival, which the block's timing views state, so that the
budgets of 320 ps (symbol bus), 410 ps (``sb_cfg``) and 360 ps (state word)
hold as written.

Reset
-----

``rst_n`` is synchronous and active low, timed like a data input. Hold it low
for at least 8 cycles of ``clk``. The block is ready 80 cycles after the
first cycle in which it samples ``rst_n`` high. Until then it discards
symbols, and ``STATUS`` bit 0 reads 0.

Power
-----

The static IR-drop limit of 3% per rail is shared between the levels: 0.75%
for the lane partition and 2.25% for the top, because their drops add. The
analysis assumes the chip's bumps at a 50 um pitch for each rail, each bump
modeled as feed points along the M9 straps under its 16 um pad, and 2.5 mW
for each SRAM. If your bump plan differs, the block's drop figures do not
apply.

The block's M9 straps run north to south, 2 um wide at a 6 um pitch for each
rail: VSS at x = 3.432 + 6k um and VDD 3 um east of them. The assumed bumps
stand 50 um apart for each rail, with the rails staggered by 25 um in both
directions: VDD bumps centred at x = 10.432 + 50i um in rows at y = 12.1,
62.1 and 112.1 um, and VSS bumps centred at x = 35.432 + 50i um in rows at
y = 37.1 and 87.1 um. Each 16 um pad lands on the two or three M9 straps of
its rail under it, and feeds each of them at five points 4 um apart.
``scripts/bump_sources.py`` writes these points from the routed top into
``signoff/ekf_tracker.bumps.toml``, which the top's sign-off reads
(``make bumps``).

Test
----

Scan uses ``scan_en`` and ``2*NUM_LANES + 2`` chains. Chains ``2i`` and
``2i+1`` run through lane ``i``, and the last two through the top's own
registers. The kit's scan flops have only an inverting output, so a chain may
invert the pattern: the chain lengths and inversions are in the hand-off
reports.
