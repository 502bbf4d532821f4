Placement with timing repair
============================

After the first placement (``runs/place_first.rst``) the top's RTL was
changed so that no signal crosses more than a quarter of the strip in one
cycle (band stages in the south band, lane enables registered at each
reduction stage, the read-back path picked per band), and the placement
stage gained port buffers, design-rule repair and setup repair. Both runs
are at commit ``ffcca77`` with six lanes, at SS with 5% derates, 27 ps of
setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top (six lanes)
   * - Outline (um)
     - 98.5 x 98.8
     - 873.1 x 124.7 (7.00:1)
   * - Utilization, scan netlist before repair
     - 53.9%
     - 62.0% of the core, lanes included
   * - Placed cells
     - 35,212
     - 65,420
   * - WNS / TNS at SS
     - +20.4 ps / 0
     - +23.1 ps / 0
   * - Hold, ideal clocks
     - +17.5 ps
     - +18.2 ps
   * - SLVT share
     - 4.3%
     - 0.9%
   * - Global route estimate
     - 21.8% of tracks, no overflow
     - 11.3% of tracks, no overflow

Repair first runs in LVT and RVT only and then swaps to SLVT only the cells
of paths that still fail. A repair with SLVT free reached +30 ps on the lane
but with 20.6% SLVT cells, which leaves no room under the limit of 25% for
the clock tree, routing repair and the kit update's ban on the smallest
SLVT cells. Without SLVT the lane missed by 6.7 ps.

The same flow on the top's earlier RTL ended at -3.1 ps, from ``u_ingress``
to the east reduction stage, the path that the band stages now register.

The top's regions are a south band of 6.48 um, a spine of 18.36 um, lanes
of 98.5 x 98.8 um with plain channels of 4.0 um, and a central region of
249.3 um, wider than the 110 um its cells need because the 7:1 outline
fixes the length. The tightest routing spot (116% of capacity) is at the
east edge of the west broadcast box. ``check_floorplan.py`` passed 32
checks on the lane and 22 on the top, the placed lane's scan netlist is
proved equal to its RTL, and the early sign-off passes at both levels.

Paths that cross an SRAM pin rest on its typical-only view, so their slack
is an estimate.
