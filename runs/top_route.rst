Top clock tree, routing and GDS
===============================

The top was taken from its placement through the clock tree, routing and
the GDS merge with the routed lane's views, and its flat timing was read
with ``make flat-timing``. Five runs decided the flow. Figures of the flow's
own stages come from its multi-corner sessions; flat figures from one corner
a session with each lane's own parasitics.

Pin access
----------

The first detailed route stopped before it began::

    [ERROR DRT-0073] No access point for g_lane\[0\].u_lane/acc_a11[0] (ekf_lane).
    1906 pins have none ... 1906 pins of blocks lie on no track of their layer

The lanes stood 4.0 um apart, which is no whole number of M5 tracks
(48 nm), so every lane but the first sat off the top's tracks. The channels
are now 4.32 um, 80 sites and 90 M5 tracks.

Congestion in the spine and the band
------------------------------------

Global routing then overflowed by 744 and stopped (GRT-0232). Every
overflow was horizontal and lay at x = 170 to 180 um and 690 um, in the
spine and in the south band::

    [WARNING GRT-1285] 2272 nets must cross the edge of the area from (181.3, 0.0)
    to (691.4, 124.7) um, but at these settings the router counts 1815 tracks

These are the inner edges of the west and east copies of the Jones matrix
broadcast and of the band registers. The lanes block M2 to M6, so every
east-west wire passes through the spine or the band, and there the
broadcast's fanout to three lanes, the running sum and the lanes' own sums
cross. The plan's estimate of 480 wires at the busiest cut counted only the
running sum and the matrix. The spine is now 27 um and the band 9 um, which
keeps the outline at 7:1 and widens it to 952.6 x 136.1 um. Global routing
then overflowed by 7, none after repair, and the router left no violation.

Clock skew
----------

Flat timing of that first routed top failed its skew target::

    flat: top skew 59.6 ps over 7563 registers, mean arrival 447.6 ps,
      from u_solver.prior_step[0]$_SDFF_PP0_/CLK at 420.3 to u_west_band.lane_word[0]$_DFF_P_/CLK at 479.9
    flat: FAIL SS func: top skew 59.6 ps

Grouped by clock gate, most registers arrived within 440 to 451 ps, but
small gated groups at the far ends (the west band's word, settings and
packet registers, 472 to 480 ps) and a few near the root (428 to 433 ps)
were off by up to 30 ps. The tree builder reported why it balanced no
better::

    [INFO CTS-0911] The tree is balanced: 58 ps are kept back for what cells, legalizing and
    routing may add ..., which takes up the limit of 30 ps. A limit of about 70 ps leaves room.

Three changes followed, each judged by flat timing:

.. list-table::
   :header-rows: 1

   * - Run
     - Top skew SS / FF
     - Setup SS
     - Hold SS / FF
   * - tree limit 30 ps, first routed top
     - 59.6 ps at SS (FF not run)
     - +23.1 ps
     - +3.4 ps at SS (FF not run)
   * - tree limit 70 ps
     - 37.5 / 36.1 ps
     - -2.8 ps
     - +13.2 / +4.4 ps
   * - and repair to 10 ps setup and 20 ps hold at global route
     - 52.8 / 34.1 ps
     - +9.6 ps
     - +22.9 / +3.8 ps
   * - and the routed tree evened out (two rounds, 35 ps aim)
     - 33.5 / 35.3 ps
     - +22.7 ps
     - +19.7 / +5.8 ps

The second run shows that the tree's skew after routing depends on small
changes elsewhere (the lane's repair at global route changed its views and
the top's tree came out 15 ps worse), so the routed tree is now evened out
in the flow itself, with the router and extraction rerun on the changed
clock nets. Lane insertion stays at 190 to 196 ps at SS, each lane's
registers within 9 ps of the top's mean, and the worst pair across a lane
boundary within 31 ps.

Comparison with the RTL
-----------------------

The top's first whole sign-off run (on the first routed top) failed its
RTL comparison::

    FAIL  rtl          5 of 6 items passed
            fail registers: 1031 of 6195 registers' next states differ from the RTL:
            u_rebuild.cross_sum[0][0], ...

``points.txt`` lists the registers of six arrays as only in the RTL under
one name and only in the netlist under another, for example
``u_solver.posterior[106]`` against ``u_solver.posterior[5][16]``: the
comparison's reader names the registers of a whole-array assignment, and
of the two-dimensional cross products, by one flat bit index, and synthesis
names them by element and bit. Everything those registers feed was then
unproved. The RTL now loads these arrays element by element and keeps the
cross products in one dimension (commit ``a638237``). This is the last RTL
change before the freeze.
