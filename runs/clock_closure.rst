Clock closure of the flat timing targets
========================================

The layouts of the current RTL (one flag register more in the top's
ingress than the preview's) were timed flat with ``make checks``,
``make checks-eco`` and ``make checks-top8``. Lane insertion now passes
at every level (190.5 to 195.2 ps at SS), because the top's tree gives
each lane's pin a buffer of its own 13 to 25 um away. The six-lane top
failed on its own skew instead, and the derivative on its skew, the skew
across the lane boundaries and hold at FF.

Six-lane top
------------

Flat timing placed the earliest registers in the central preview units
and the latest in the spine and the east band::

    flat: top skew 46.8 ps over 11343 registers, mean arrival 463.1 ps,
      from u_preview.u_engine.sums[73]$_DFF_P_/CLK at 443.7
      to g_east[1].g_outer.u_stage.beat_enable[0]$_DFF_P_/CLK at 490.5

The latest registers are not the delay steps behind their gates but a
few ungated registers of the reduction stages (``beat_enable``,
``sums_valid``), one to three to a leaf buffer. Their branch leaves the
central region, runs down a channel to the band and up another one to
the spine, with 280 um on one net::

    clkbuf_7_5__f_clk  BUFx24  (809, 31)  fanout 4  wire 280 um  362.1 / 240.0 ps
    clkbuf_8_4_0_clk   BUFx12  (720,107)  fanout 1  wire  59 um  433.7 / 292.9 ps

The tree builder clusters sinks of the band and of the spine together
because they are close in x. Those branches are wire, so they come later
at FF (+37 ps) than at SS (+27 ps), and the global route of the first
such net read a slew of 570 ps. The routed evening of the tree then left
the skew at 65.7 ps by its own count (``CTS-0929``). Routing moved the
gated branches by up to 15 ps against the tree stage's estimate in both
directions, so no repair at the tree stage can foresee it.

The routed top's tree is now evened out at its leaves on extracted
wires (``flow/clock_leaves.tcl``, called from ``flow/route.tcl`` for a
top without a trunk). A leaf cluster that lies more than 18 ps after the
mean at either corner loses the tree buffer in front of it, where a tree
buffer then drives it and it stays within 18 ps. Each cluster more than
25 ps before the latest register gets one more buffer. The edits are
routed incrementally and repaired, twice, because each round's routes
move some leaves again::

    Leaves: 5 tree buffers taken out in front of late clusters
    Leaves: 328 early clusters delayed
    Leaves: 0 tree buffers taken out in front of late clusters
    Leaves: 158 early clusters delayed

A tree buffer taken out behind a clock gate's own output left 15
registers on the gate at 134 ps of slew, so only buffers driven by
another tree buffer are taken out.

Derivative
----------

The derivative's lanes are clocked from the trunk, whose routed wires
take 120 ps to a lane's pin at both corners, against 310 ps (SS) and
181 ps (FF) in its cells. The top's branch is mostly cells, so routed
lanes came 73 to 98 ps early at SS and 11 to 31 ps early at FF, and the
balance stage can only centre that spread::

    Routed: u_tracker.g_lane[4].u_lane registers -97.7 ps from the top's mean at the slow corner, -30.2 ps at the fast one
    flat: boundary skew 63.8 ps over 19983 register pairs, worst
      u_tracker.g_lane[7].u_lane/u_contrib.result[5][6]$_DFF_P_/CLK to u_tracker.g_east[1].g_outer.u_stage.sums[178]$_DFF_P_/CLK

Hold at FF fails on ``st_data`` outputs, whose budget counts from the
register nearest the mean of every register, lanes included. That is a
lane memory's clock 41 ps after the state registers.

Three changes were tried and none landed:

- The leaf evening above with two rounds, and the lanes balanced against
  the mean that it leaves. The top's skew rose to 60.5 ps at SS. The
  reduction's east outer stage gate stands 280 um from the middle of its
  272 registers, which span 307 um of the spine, and its branch spread
  further with each round. Hold at FF was met (+3.6 ps).
- The same with one round, where the lanes or the top's branch get the
  delay: top skew 76.3 ps, same branch.
- The trunk's nets routed wide (0.12 um on M4 and M5, 0.16 um on M6, the
  next widths of the kit's tables). The lanes' spread between corners
  fell from 63 to about 4 ps, but the wide trunk shares the spine with
  the stages' branches, and the east outer stage spread over 100 ps.
  Rerouted wide next to the lanes' pins, the balance stage's nets also
  left shorts that extraction refused (``RCX-0577``).

Moving that gate and eight more that stood 100 to 390 um from their
registers cost 293 ps of setup on their enables after the tree's
repair, and the tree's skew rose from 41.5 to 55.1 ps, so it was stopped
at the tree stage. Moving every gate of the six-lane top by more than
10 um did the same (skew 50.0 against 43.2 ps, setup -156.6 against
-137.4 ps). A tree for each of the band, the spine and the central
region, built in three passes or one, was not balanced by the tree
builder (58.3 and 258.8 ps at the tree stage against 43.2).

The derivative's stages need gates near their registers. A gate for each
half of a stage, or the stage registers held in a region of the spine
beside their gate, would remove the spread without the long enables.
Both change the RTL or the floorplan and are not made here.

Results
-------

Flat timing (``flow/flat_timing.tcl``) in func mode; shift gives the
same skew figures. The six-lane rows are the build at the commit that
adds this record, the derivative is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure (SS / FF)
     - Top, before
     - Top, after
     - ECO top, before
     - ECO top, after
     - Derivative
   * - Top skew (40 ps)
     - 46.8 / 52.1
     - 37.9 / 38.5
     - 49.8 / 54.6
     - 32.5 / 38.4
     - 42.8 / 38.8
   * - Boundary skew (50 ps)
     - 34.3 / 35.6
     - 46.6 / 36.1
     - 35.7 / 36.3
     - 47.3 / 35.8
     - 63.8 / 25.8
   * - Lane insertion at SS (200 ps)
     - 190.5 to 192.8
     - 190.5 to 192.8
     - 192.9 to 195.2
     - 192.9 to 195.2
     - 190.6 to 193.5
   * - Setup at SS, ps
     - +5.6
     - +3.6
     - +5.4
     - +6.0
     - +6.0
   * - Hold, ps
     - +30.4 / +11.4
     - +30.4 / +11.4
     - +28.5 / +11.6
     - +28.5 / +10.9
     - +25.6 / -5.6
   * - Port registers (30 ps)
     - 15.5 / 18.3
     - 15.5 / 17.3
     - 15.4 / 19.7
     - 15.7 / 19.1
     - 19.3 / 17.5

The lanes now sit 10 to 31 ps ahead of the six-lane top's mean at SS,
since the delayed leaves moved the mean later, so the boundary skew has
3 ps of margin at SS.

Not run
-------

The whole sign-off of any level and a ``make signoff`` from an empty
build folder were not run. The derivative was not laid out again with
the landed scripts.
