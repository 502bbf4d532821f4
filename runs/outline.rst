Outline from the strip, top grid and repair cells
=================================================

The first closed outline kept square lanes of 98.496 x 98.820 um. The 7:1
aspect then set the strip to 952.6 x 136.1 um, with a central region of
326 um for central units that need 110 um at 60%. The top's static drop was
4.03% against its 2.25% share, and its routed netlist held 89,036 cells
against 55,554 synthesized. These runs took the outline, the grid and the
repair cells in turn. Every figure below is from the flow's own stages at
SS (setup) and FF (hold), or from ``make flat-timing``, on the commit named
in each section. The first closed database is commit ``f5e09cf``.

Lane outline
------------

The lane's width is now chosen by ``flow/lane_floorplan.tcl``: the widest
whole number of 4.32 um at which the strip's central region is still 1.1
times the central units' need. The specification's floorplan section
derives the rule. The first run gave::

    Lane outline: 112.320 x 86.940 um leaves a central region of 159.84 um, 137.41 um needed with margin
    Lane utilization with scan flops: 53.7%, memory keep-out 3.70 um deep
    Top outline: 869.184 x 124.200 um, 7.00:1
    Central region: 159.840 um wide, 125.280 um needed at 60%; spine 27.00 um

The wider lane put 10 ps on the lane's clock tree (206 ps of insertion at
SS against 196). The tree builder's slew aim went from 50 to 60 ps in the
lane, which saved a level (123 buffers down to 88) and gave 196 ps again. At
the top, 60 ps let the tree's skew grow from 40 to 51 ps, so the top keeps
50 ps.

Static drop at the top
----------------------

With the lanes' 30.81 mW set in a trial configuration, ``signoff run
--only ir`` on the first routed top of the new outline read::

    VDD  Worstcase IR drop: 8.11e-03 V  Percentage drop: 1.16 %
    VSS  Worstcase IR drop: 8.27e-03 V  Percentage drop: 1.18 %

The worst nodes are still the lanes' centres, now 5.5 to 8.1 mV down,
against 8 to 23 mV in the trial at 12.5 um M8 and M9 straps. The grid that
did it has M7 straps of 0.544 um at a 4.32 um pitch that pass 1.08 um from
every lane's centre, and M8 and M9 straps of 2 um at a 6 um pitch, the
widest wire at its wide-wire spacing. The bump model now feeds every M9
strap of the bump's rail under its 16 um pad.

Repair cells at the top
-----------------------

Global route's repair of the first closed top reported where its buffers
came from::

    [INFO RSZ-9972] Found 19365 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 21364 buffers in 20854 nets.
    [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires with edges over 71.263.

These are the layout tool's cures against switching neighbours on nets into
and over the lanes. No limit of the specification or of sign-off asks for
them, and slew, capacitance and fanout are still repaired on every net. The
tool's hook now turns them off (``tools/hooks/design.tcl``), and global
route's repair then inserted 32 buffers.

The hold cells were classed by what each chain of them drives. In the first
closed top, 3,974 of 6,221 fed a scan input. The top's chains were stitched
by location across the band, the centre and the spine, so neighbouring
flops sat on different gated branches of the clock tree, and the hold
margin of 20 ps at global route left almost no shift path without a buffer.
Three changes followed:

- The chains now run clock net by clock net, so a chain crosses a branch
  of the tree once for each clock gate (``flow/scan_insert.tcl``).
- Hold is repaired to 12 ps after the tree and at global route, and a
  repair of the routed design restores 10 ps after detailed routing.
- Hold repair may take the kit's delay cells in LVT and RVT. The symbol
  inputs took seven or eight buffers each for the derated latency of a
  port path, and take three or four delay cells now.

.. list-table:: Routed top, first closed against the new outline (commit 3226aaf and after)
   :header-rows: 1

   * - Class
     - First closed
     - Now
   * - Cells, lanes counted once each
     - 89,036
     - 64,971
   * - Repair buffers
     - 26,307 (21,364 of them cures against neighbours)
     - 7,132
   * - Hold cells
     - 6,221
     - 1,628
   * - Hold cells on scan inputs
     - 3,974
     - 101
   * - Hold cells on the symbol inputs' registers
     - 1,435 (7.5 a register)
     - 663 (3.5 a register)
   * - Clock cells
     - 415
     - 402

Top clock tree
--------------

The first routed top of the new outline failed flat timing's skew target
(66.0 ps at SS against 40). The latest registers were the band's statistics
counters behind ``u_east_band.u_stat_gate``, whose gated branch runs along
the band and was hung from a leaf of the main tree. The routed tree repair
undid its only round (skew 84.9 to 98.7 ps by its own measure). A repair of
the built tree on placement wires (``tools/hooks/tree.tcl``) now evens it
out before routing, and the routed repair judges its rounds by skew. Flat
timing then read 31.8 ps at SS and 24.7 ps at FF.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First closed (``f5e09cf``)
     - New outline
   * - Lane die
     - 98.496 x 98.820 um, 9,733 um2
     - 112.32 x 86.94 um, 9,765 um2
   * - Lane utilization, placed scan netlist
     - 53.9%
     - 53.7%
   * - Top die
     - 952.56 x 136.08 um, 129,624 um2
     - 869.184 x 124.2 um, 107,953 um2
   * - Central region, and the units' need at 60%
     - 326.16 um, 110.16 um
     - 159.84 um, 125.28 um
   * - Top wire length after placement (HPWL)
     - 711,591 um
     - 663,739 um
   * - Top global route: wire length, overflow before repair
     - 913,443 um, 50
     - 880,267 um, 180
   * - Top global route, SS setup before repair
     - -288.5 ps
     - -51.8 ps
   * - Top routed, flow: SS setup, FF hold
     - +33.2 ps, +5.5 ps
     - +14.3 ps, +10.9 ps
   * - Lane routed, flow: SS setup, FF hold
     - +24.5 ps, +13.3 ps
     - +23.7 ps, +11.1 ps
   * - Flat timing: SS setup, FF hold
     - +24.6 ps, +5.5 ps
     - +14.3 ps, +10.9 ps
   * - Flat skew, top at SS / lanes / boundary
     - 35.1 / 13.1 / 27.6 ps
     - 31.8 / 11.9 / 30.3 ps
   * - Lane insertion at SS (flat)
     - 191 to 196 ps
     - 183 to 188 ps
   * - Static drop, top (VDD / VSS)
     - 3.91% / 4.03%
     - 1.16% / 1.18% (trial)

The top's global route overflowed by 180 tracks on 176 gcell edges, all
with free tracks, at the west edge of the central region where it meets
the spine (x = 348 to 351 um, y = 97 um). Detailed routing left no
violation.
