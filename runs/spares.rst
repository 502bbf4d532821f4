Spare cells
===========

Release 1.2 adds groups of spare cells to both levels for metal-only fixes
(the specification's *Spare cells* section). ``flow/spares.tcl`` places
them in the placement stage, after the scan swap and before global
placement, and both levels were laid out again from there, first closed
and through the kit update ECO. The outline, pins, pin order, lane
boundaries and SRAM places are those of release 1.1: the floorplan stage
runs unchanged, and the lane's pin section in the routed DEF is identical.

Placement
---------

::

    Spares: 23 groups, 322 cells, 31.2 um2, farthest point 23.5 um from a group (limit 25.0 um)
    Spares: 98 groups, 1372 cells, 132.9 um2, farthest point 22.3 um from a group (limit 25.0 um)

The first placement of the top stopped on its own limit::

    Error: place.tcl, 77 spares: a point lies 42.9 um from the nearest group, over 25.0 um

The farthest point lay at x = 692 um at the top of the spine, in the middle
of the east broadcast copies' register region, which is half a lane wide
and the spine's full height. The groups had been kept out of register
regions. They may now stand in them, and the placer puts the region's
registers around them. A first
version also aimed its grid at the full 25 um and missed by 0.1 um once a
group had moved to a free slot, so the grids now aim at 22.5 um. Every
spare keeps its place from placement to the routed database, and through
the ECO.

The first netlists also named each tie cell and its output net alike
(``spare_0_tie0``), which the sign-off's netlist reader refused::

    ERROR: Cannot add cell `\spare_0_tie0' because a signal with the same name was already created

The tie nets are now ``spare_<group>_low<n>``.

Clock skew at the top
---------------------

With the spares in place, the top's flat timing missed both skew targets
at SS::

    flat: top skew 43.3 ps over 7563 registers, from u_ingress.lane_sym_data[111] at 393.4 to g_west[1].g_outer.u_stage.sums[120] at 436.6
    flat: boundary skew 54.4 ps over 26834 register pairs
    flat: FAIL SS func: top skew 43.3 ps, boundary skew 54.4 ps

The spares were not the cause. The same placement without them gave the
tree builder a tree of 61 ps at the tree stage, against 46 ps with them and
35 ps in release 1.1, so the tree follows small changes (here the lane's
new views). Grouped by the buffer that drives them, the early registers
were whole gated branches of one buffer under their gate (the ingress
symbol registers, 12 to 15 ps ahead of the mean), and the evening out of
the routed tree was undone::

    [INFO CTS-0905] Round 1 undone: skew 67.2 ps, ... hold slack -14.0 ps

because it is judged against hold that is already met. Two changes
followed, each judged by flat timing on a scratch copy of the placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Top skew SS / FF
     - Boundary skew SS / FF
     - Setup SS
   * - spares, flow as in release 1.1
     - 43.3 / 37.9 ps
     - 54.4 / 40.0 ps
     - +4.8 ps
   * - no spares, same flow (tree stage only)
     - 61.2 ps at the tree stage
     -
     -
   * - four rounds of the tree's own repair at the tree stage
     - 46.4 ps at the tree stage, no change
     -
     -
   * - tree evened out on the global routes, ahead of their repair
     - 46.2 / 36.3 ps
     - 40.5 / 38.0 ps
     - +6.6 ps
   * - and one tree buffer after each gate whose branch is over 10 ps
       early
     - 34.2 / 37.1 ps
     - 39.2 / 34.7 ps
     - +8.0 ps

The flow now takes both (``flow/cts.tcl``, ``flow/route.tcl``), and five
gated branches of the top get one more buffer. The routed evening out then
kept both its rounds.

Figures before and after
------------------------

Release 1.1 from its databases; release 1.2 from the run at ``5a84636``,
whose layout the sign-off at ``50734c5`` reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 1.1
     - Lane 1.2
     - Top 1.1
     - Top 1.2
   * - Placed utilization, design's cells
     - 56.7%
     - 56.6%
     - 63.3%
     - 63.3%
   * - Placed utilization with the spares
     -
     - 56.9%
     -
     - 63.4%
   * - Scan netlist utilization (floorplan)
     - 53.7%
     - 53.7%
     - 62.7%
     - 62.7%
   * - Placed cells
     - 34,624
     - 35,040
     - 62,883
     - 63,401
   * - Routed setup / hold at SS, flow
     - +23.7 / +28.5 ps
     - +21.1 / +28.7 ps
     - +14.3 / +29.4 ps
     - +8.0 / +30.2 ps
   * - Routed hold at FF, flow
     - +11.1 ps
     - +10.7 ps
     - +10.9 ps
     - +12.5 ps
   * - Flat setup SS / hold FF
     - +14.3 / +10.9 ps
     - +8.0 / +10.7 ps
     -
     -
   * - Flat skew SS: top / lanes / boundary
     - 31.8 / 11.9 / 30.3 ps
     - 34.2 / 12.3 / 39.2 ps
     -
     -
   * - ECO: cells, SLVT share
     - 37,790, 14.1%
     - 38,052, 13.0%
     - 65,582, 7.8%
     - 67,265, 12.5%
   * - ECO routed setup / hold at SS, flow
     - +12.0 / +28.8 ps
     - +10.2 / +30.2 ps
     - +20.9 / +23.8 ps
     - +36.6 / +24.8 ps
   * - ECO flat skew SS: top / boundary
     - 33.6 / 31.3 ps
     - 34.9 / 40.8 ps
     -
     -

The flat figures cover both levels together and stand in the lane's
columns.

Checks that had to learn the spares
-----------------------------------

- Flat timing took the spare flops' clock pins for registers and stopped
  (``no clock arrival at g_lane[0].u_lane/spare_0_flop/CLK``). It now
  leaves them out of the skew figures.
- The scan flush failed the lane on ``23 registers have no scan twin, for
  example spare_0_flop``. It now counts spare flops apart, and still fails
  a plain register of another name, as a copy of the netlist with one spare
  renamed showed.
- The floorplan check has a section of its own for the spares. It failed,
  as it should, on a DEF with one spare made movable, and on one with an
  input taken off its tie and a flop output put on a net.
- Equivalence of the placed lane with its RTL passes with the spares
  (``Verdict: EQUIVALENT``, with 1,385 instances of the candidate
  dropped as driving nothing).
- ``frozen`` of both ECO configurations keeps ``base_layers`` against the
  first closed database, with the design's own cells under ``except`` by
  name, and passes (lane 111 s, top 322 s). A comparison of the two DEFs
  shows all 322 and 1,372 spares with the same master, place and
  orientation.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8`` ran at
``50734c5``. Every project check passed on both pairs of databases (flat
timing in both modes at SS and FF, scan flush, four-state reset, SLVT
share, floorplan and spares, bumps, banned cells, drop budget), and::

    SIGNOFF PASS ekf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ekf_tracker (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL ekf_lane_eco (not signed off): 28 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults, record

No configuration needed an entry for the spares: ``structure`` passed with
their open outputs and tied inputs, and ``equiv`` and ``rtl`` left them out
as logic that reaches nothing (no spare appears in a ``points.txt``).

The ECO lane's RTL comparison failed on registers that have nothing to do
with the spares::

    fail registers: 261 of 1881 registers' next states differ from the RTL: u_contrib.accumulator[0][0], ...
    note: 1272 registers of the RTL have no partner: u_contrib.term[0][187], ...
    note: 1272 registers of the final netlist have no partner: u_contrib.error_product[0][1][0], ...

Synthesis names the registers of the contribution's three product arrays
by element and bit, and the comparison's reader by one flat index. The
first closed lane's comparison pairs them by their logic (1,133 points on
random cycles), and so did release 1.1's ECO, but this ECO's split cells
hid the pairing. They are now listed under ``[[retimed]]`` in the ECO
configuration, so that they and what they feed rest on the random runs,
and ``equiv`` proves the ECO netlist equal to the synthesized one register
by register. ``signoff run --only rtl`` then passed (846 s, 739 of 6,393
points on random cycles).

The top ECO's whole run was stopped before its end: its ``levels`` check
reads the ECO lane's whole-run report, which was FAIL. The ECO lane's whole
run was repeated at ``76a7a9d``, and the top ECO was judged by its release
run, which runs every check.

The repeated ECO lane run gave::

    SIGNOFF PASS ekf_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with +13.9 ps of setup and +11.5 ps of hold over all corners, 31.7 mW and a
drop of 0.47% (VSS). ``runs/signoff.csv`` holds the figures of these runs;
its rows of the top ECO are still release 1.1's, since that run was not
recorded.

Release bars at 76a7a9d
-----------------------

``signoff run -j 8 signoff/NAME.toml --release --out
build/signoff/release/NAME``, lane first::

    SIGNOFF FAIL ekf_lane (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ekf_tracker (not signed off): 28 passed; failed: mutants, levels; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL ekf_lane_eco (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL ekf_tracker_eco (not signed off): 29 passed; failed: mutants, record; not applicable: antenna, rebuilt, faults

Mutants give 25 of 30 at every level, with the survivors of
``runs/mutant_survivors.rst``. The first closed top's ``levels`` reads the
lane's release report, which is FAIL. The ECO top's ``record`` compares with
``runs/signoff.csv``, whose rows for it are still release 1.1's::

    fail cell_area_um2: 9577.3, recorded as 9346 (within 187)

Every other check of the ECO top passed, ``frozen`` and ``levels`` among
them: +41.6 ps of setup, +10.0 ps of hold, 195.9 mW (190.5 mW in the lanes),
and a drop of 1.19% (VDD) and 1.22% (VSS), 1.69% with the ECO lane's
(``scripts/ir_budget.py`` on the two reports).

Whole run of the ECO top at 178d615
-----------------------------------

``signoff run -j 8 signoff/ekf_tracker_eco.toml --record`` at ``178d615``
(40 minutes), against the ECO lane's whole-run report of ``76a7a9d``::

    SIGNOFF OPEN ekf_tracker_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

Every check but mutants passed, ``frozen`` and ``levels`` among them:
+41.6 ps of setup (func, SS), +10.0 ps of hold (func, FF), 195.9 mW
(190.5 mW in the lanes), a drop of 1.22% and 1.69% with the ECO lane's
(``make ir-budget-eco``), and no DRC or router violation. Mutants gave 25 of
30 with the survivors 1, 6, 10, 17 and 27 (control 93, 100 and 102), each
proof log again empty at the 20 s limit (``runs/mutant_survivors.rst``).
The run wrote its 13 figures to ``runs/signoff.csv`` (commit ``4741e14``),
in place of release 1.1's rows for the ECO top.

The release run of the ECO top followed at ``4741e14`` (``--release --out
build/signoff/release/ekf_tracker_eco``, 50 minutes)::

    SIGNOFF FAIL ekf_tracker_eco (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

``record`` now passes (15 of 15 figures within their bands), so mutants,
with the listed survivors, are the only open item of the ECO top at the
release bars.
