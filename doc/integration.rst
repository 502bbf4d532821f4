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

The block's M9 straps run north to south at a 25 um pitch for each rail,
VDD at x = 25.432 + 25k um and VSS 12.5 um beside them. The assumed bumps
stand over every second strap of their rail, 50 um apart: VDD bumps over
x = 25.432 + 50i um in rows at y = 18, 68 and 118 um, and VSS bumps over the
VSS straps 12.5 um east of them in rows at y = 43 and 93 um. Each bump feeds
five points 4 um apart along its strap. ``scripts/bump_sources.py``
writes these points from the routed top into
``signoff/ekf_tracker.bumps.toml``, which the top's sign-off reads.

Test
----

Scan uses ``scan_en`` and ``2*NUM_LANES + 2`` chains. Chains ``2i`` and
``2i+1`` run through lane ``i``, and the last two through the top's own
registers. The kit's scan flops have only an inverting output, so a chain may
invert the pattern: the chain lengths and inversions are in the hand-off
reports.
