Eight-lane derivative
=====================

``ekf_tracker8`` was built from its first synthesis on the updated kit, with
the lane after the kit update ECO as it was signed off. This record follows
it from synthesis to sign-off. Timing is at SS unless it says otherwise, and
figures on paths through an SRAM pin are estimates.

Released levels unchanged
-------------------------

The RTL change behind the lane count, the synthesis script's new arguments
and the flow's support for a second top were checked against the released
levels. Both six-lane netlists, synthesized again into a folder of their own
with the RTL at ``b1c1eff`` and the scripts of ``05712bd``, are
byte-identical to those of ``e2b5b54``:

.. list-table::
   :header-rows: 1

   * - Netlist
     - SHA-256, before and after
   * - ``ekf_lane`` ``synth.v``
     - ``b0c04607c2d2cd9b92920f0cb7a03e3d80d36744ff7a088c5c04d745ebb949f7``
   * - ``ekf_tracker`` ``synth.v``
     - ``26e5ad616743ca9269be543dfd87bf8728713829d84432ae76e7a56d2abde812``

Every layout stage of both levels, first closed and through the ECO, ran
again with the changed flow scripts at ``2fb4e47``. The lane's and the top's
routed DEF, SPEF and GDS, the ECO lane's timing views and the ECO top's
DEF, SPEF and GDS came out byte-identical to those of ``e2b5b54``, so the
released sign-off runs still describe them.

Synthesis
---------

The first synthesis counted 61,866 cells of the top's own (8,411 registers,
4.7% SLVT) against the plan's estimate of about 61,000 and the locked
ceiling of twice that. The estimate of the layout met the clock with 14.5 ps
to spare. The top's six-lane count was 55,554, so the two extra lanes cost
6,312 cells, mostly the two reduction stages and the band and broadcast
copies.

Outline and placement
---------------------

The floorplan script gave::

    Top netlist: 8 lanes of 112.320 x 86.940 um, 4 west of the centre
    Top area with scan flops: 9087.8 um2, of which 6730.9 um2 in the central units
    South band: 155 wires, 9.18 um; spine: 445 wires, 27.00 um
    Central region: 129.600 um wide, 129.600 um needed at 60%; spine 56.16 um
    Top outline: 1072.224 x 153.360 um, 6.99:1

The die is 164,436 um2 against the goal of 175,000 um2. The placed scan
netlist fills 54.3% of the core with no global-route overflow at placement.
After repair and legalization the worst path missed by 219.5 ps at ideal
clocks, a reduction hop from ``g_west[1]`` to ``g_west[2]`` through a weak
full-adder cell that legalization had moved; the clock tree stage's repair
took it back to -35.7 ps and routing to +5.7 ps.

Clock trunk
-----------

The tree was designed as a trunk (specification, *Eight-lane derivative*)
in four attempts on the placed database. Each row is the clock tree stage's
own estimate on placement wires:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - What followed
   * - Taps for each lane's section, with the top's registers of that
       section, subtrees built in one pass
     - skew 745 ps: the gated branches were built without the time behind
       the gates
     - gated branches built first
   * - The same, gated branches first
     - skew 593 ps: sections with a lane pin and sections without differ
       by the lane's insertion
     - the lanes' pins alone on the trunk, the top's registers on a
       branch of their own
   * - Trunk to the lanes' pins alone, no repeaters
     - lanes 313 to 357 ps late against the top's registers
     - repeaters every 120 um (80 and 170 um were slower), and delay
       buffers at the root of the top's branch
   * - The same, repeated, balanced at the root, cells fixed at their points
     - lanes' registers within 7.4 ps of each other, -11.0 to -18.4 ps from
       the top's mean at SS and +31.8 to +38.2 ps at FF
     - routed

Before the trunk's cells were fixed, legalization moved them up to 22 um in
the crowded spine and the two pairs of one half came 37 ps apart.

Routing and clock balance
-------------------------

Global routing overflowed by 373 tracks, most at the channel mouths under
the broadcast copies at the quarter points, which with four lanes a half
fall above the channel between the second and third lane. Detailed routing
took 1,083 s and ended with no violation, and the routed repairs left
+5.7 ps of setup at SS, +28.4 ps of hold at SS and +10.7 ps at FF.

Flat timing of that database failed. The routed trunk was faster than its
estimate, and the lanes' registers came 53.2 to 77.8 ps ahead of the top's
mean at SS, with 25 ps between the pairs of a half:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Flat timing (``func``)
     - Routed
     - Balanced (``c43b513``)
     - Final (``d3a8303``)
   * - Setup WNS, SS
     - -8.1 ps
     - +6.5 ps
     - +10.2 ps
   * - Hold WNS, SS / FF
     - +6.5 / +10.7 ps
     - +17.9 / +10.1 ps
     - +17.9 / +10.1 ps
   * - Top skew, SS / FF (limit 40 ps)
     - 43.2 / 42.4 ps
     - 35.6 / 34.4 ps
     - 35.6 / 34.4 ps
   * - Boundary skew, SS / FF (limit 50 ps)
     - 90.4 / 44.9 ps
     - 35.0 / 31.9 ps
     - 35.1 / 31.8 ps
   * - Port registers from the mean, SS / FF (limit 30 ps)
     - 23.5 / 13.7 ps
     - 18.5 / 13.3 ps
     - 18.4 / 13.3 ps
   * - Mean arrival, SS / FF
     - 644.8 / 406.6 ps
     - 648.8 / 409.0 ps
     - 648.8 / 409.0 ps
   * - Lane insertion, SS (limit 200 ps)
     -
     - 188.5 to 188.8 ps
     - 188.7 to 189.5 ps

The clock balance stage (``flow/clock_balance.tcl``, ``make balance-top8``)
works on the routed database. It put two or three buffers ahead of each
lane's clock pin (18 in all), as many as bring the lane nearest the mean
halfway between the corners, and delayed 32 of the top's earliest leaf
clusters by a tree buffer each. It routed the changed nets, ran the routed
repair, and ended with no router violation and no antenna, +5.6 ps of setup
at SS, and +28.6 and +10.1 ps of hold at SS and FF. Lane insertion in flat
timing was 188.5 to 188.8 ps at SS, under the 200 ps target.

Two steps were added to the stage after the first whole sign-off run (below):
a second repair round to 14 ps of setup and a 10% slew margin (``2e374b6``),
and the slew split (``92d789f``, ``flow/slew_split.tcl``). The final
column of the table is the database of ``d3a8303``, built by ``make
gds-top8`` with both; the stage's own timing ends at +14.8 ps of setup and
+27.2 ps of hold at SS, and +10.1 ps of hold at FF.

Reset and broadcast reach
-------------------------

Design review row E5 asked for the reset and the broadcast to be timed
first. On the routed database at SS with the flow's extraction, the reset
register ``u_tracker.rst_q`` meets its loads with 167.4 ps to spare (its
worst end is the last east reduction stage's gate), and the quarter-point
broadcast copies meet the far lanes' ``jm_data`` pins with 6.7 ps. No reset
repeater register was needed, and the minimum reset length stays 8 cycles.

Sign-off
--------

The project's checks pass on the balanced database of ``c43b513`` and
again on the final one of ``d3a8303`` (``make checks-top8
check-floorplan-top8 check-bumps-top8 check-banned-top8``): flat timing in
both modes at SS and FF (figures above), the scan flush through all 18
chains, the four-state reset at eight lanes, SLVT at 4.7% synthesized and
1.0% routed (1.1%, 872 of 82,354 cells, on the final database), the
floorplan check (28 items), the bump points, and no banned cell.

The whole sign-off run with ``--record`` at ``c43b513`` took 134 minutes and
ended::

    FAIL  electrical   7 of 13 items passed, 4686 s
            fail slew/func/SS: 2 pins over; worst rebuffer13993/A 0.3363 ns (at most 0.32), u_tracker.g_lane[1].u_lane/jm_data[105] 0.3303 ns (at most 0.3199)
    FAIL  slack        35 of 36 items passed, 4688 s
            fail setup/func/SS: -0.002491 ns (at least 0), u_tracker.g_lane[2].u_lane/acc_a11[0] to u_tracker.g_west[2].g_inner.u_stage.sums[14]$_DFF_P_/D; 4 of 18294 endpoints miss, by 0.006461 ns in all
    FAIL  levels       0 of 1 items passed, 0 s
            fail ekf_lane: build/signoff/ekf_lane_eco/report.json says PASS, but changed since: rtl/top/top_ingress.sv
    figures: bench_block_cycles=96 synth_cells=61866 die_area_um2=1.6444e+05 core_area_um2=1.6315e+05 cell_area_um2=10958 wire_length_um=9.0592e+05 power_mw=260.58 period_ns=0.909 setup_slack_ns=-0.002491 hold_slack_ns=0.006762 timed_endpoints=36946 exceptions=1 excepted_endpoints=0
    SIGNOFF FAIL ekf_tracker8 (not signed off): 26 passed; failed: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, mutants (26 of 30, 18 of 20 in control), DRC,
LVS, ``ir`` (VDD 1.20%, VSS 1.19%), the clocks and the goals among them.
The sign-off's extraction read setup 8 ps below the flow's. The ``levels``
failure was the lane's sign-off report, which predated the RTL change. Both
lanes' whole sign-off runs were made again at ``3e840e8`` and give
``SIGNOFF PASS ekf_lane: 29 passed`` and ``SIGNOFF PASS ekf_lane_eco: 30
passed``. With the new ECO lane report, ``make ir-budget-top8`` gives 0.47%
in the lane and 1.20% at the top, 1.68% together against 3%.

Commit ``2e374b6`` added a second repair round to the clock balance stage,
to 14 ps of setup and with a 10% slew margin, which left +14.8 ps of setup
in the flow. A whole run of that database at ``8769102`` was stopped after
its ``macros`` check (5,194 s), once it had shown that setup now passed and
that the two slew failures were unchanged to the picosecond::

    OPEN  electrical   7 of 13 items passed, 2647 s
            fail slew/func/SS: 2 pins over; worst rebuffer13993/A 0.3363 ns (at most 0.32), u_tracker.g_lane[1].u_lane/jm_data[105] 0.3303 ns (at most 0.3199)
    FAIL  slack        36 of 37 items passed, 2649 s
            fail pending/setup/func/SS: nothing fails under the pending row ekf_tracker8:slack:setup/func/SS: remove the row

Slew split
----------

Both pins are the loads of one net, ``net9261``, a bit of the west
broadcast to lane 1. Its driver, a 12x repair buffer, had been legalized
into the 4.32 um channel beside lane 1, at (234.8, 90.5) um, and the
channel's mouth is where the spine's wires crowd. The router left the
channel at its south end and came back up on M7: 278 um of wire for loads
71 um and 37 um away. The flow's extraction read 299 ps at the far load,
within the 320 ps limit but inside the 10% margin; the routed repairs
estimate a net's wire from its pins' places, so they saw nothing to
mend. Sign-off read 336 ps, 12% more.

The slew split (``flow/slew_split.tcl``, run by the clock balance stage
after its repairs) lists the load pins whose slew on the extracted wires
lies within the slew margin of the limit. A buffer that drives such a net
is moved halfway between its own driver and its loads; any other driver
gets a new buffer at the loads' centre. Only the moved and new cells are
legalized, and the changed nets are routed again. In the balance stage at
``92d789f`` it handled four nets and moved ``rebuffer9261`` into the spine
at (220.3, 97.7) um; the router closed in one call. On a scratch copy of the
database ``net9261`` then had 48 um of wire and 28 ps of slew at its loads,
and no pin was left within 10% of its limit. Setup in the flow stayed at
+14.8 ps. A first attempt that only put a buffer at the loads' centre kept
the detour on the driver's side (261 um, 267 ps), and a 13% margin touched
six nets and cost 5.8 ps of setup; neither was kept.

Whole sign-off run
------------------

The whole sign-off run with ``--record`` of the final database, at
``d3a8303`` with ``-j 14``, took 122 minutes and ended::

    PASS  mutants      2 of 2 items passed, 575 s
    PASS  lvs          7 of 7 items passed, 1661 s
    PASS  drc          3 of 3 items passed, 2291 s
    PASS  electrical   13 of 13 items passed, 3484 s
    PASS  slack        36 of 36 items passed, 3487 s
    PASS  ir           2 of 2 items passed, 7053 s
    PASS  routing      6 of 6 items passed, 7307 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_block_cycles=96 synth_cells=61866 die_area_um2=1.6444e+05 core_area_um2=1.6315e+05 cell_area_um2=10957 wire_length_um=9.0517e+05 power_mw=260.58 period_ns=0.909 setup_slack_ns=0.007378 hold_slack_ns=0.006904 timed_endpoints=36946 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS ekf_tracker8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its worst setup path at SS is lane 0's ``acc_b2[20]`` into the
``g_west[1]`` outer reduction stage (+7.4 ps); the flow's extraction read
+14.8 ps. The drop is 1.20% on VDD and 1.19% on VSS, and ``make
ir-budget-top8`` gives 0.47% in the lane and 1.20% at the top, 1.68%
together against 3%. The mutants check drew the same mutants as before and
caught 26 of 30 and 18 of 20 in control, with the same survivors (6, 7, 15,
18; control 92 and 95). Its 13 figures replaced the first run's in
``runs/signoff.csv``. The hand-off views (``make handoff-top8``) were built
again from this database.

Release run and ``make signoff``
--------------------------------

``make signoff SIGNOFF_THREADS=14 SIGNOFF_FLAGS=--release`` ran on a clean
clone of ``2158cfc`` whose ``build`` folder held the earlier results, so
every layout stage found its inputs unchanged and no database was built
again (the stage hashes name relative paths only; a dry run of the target
gave the same commands in the clone and in the working tree). The target
runs the project's checks on each pair of databases and then each level's
sign-off, lane before top, first closed, after the ECO and then the
derivative, each as ``signoff run -j 14 signoff/NAME.toml --release``. The
derivative's run in it is the release run that release 1.3 needs; since
every run of the target went to the release bars, there is no plain whole
run of the six-lane levels at this commit. The clone has no lock folder
beside it, so ``lock`` was not applicable there; the derivative's whole
run at ``d3a8303``, made in the working tree, passed it. The target took 4 h 2
min (03:05 to 07:07 UTC) and ended with ``signoff: 5 steps failed``, the
five release runs below; every project check and drop budget passed::

    SIGNOFF FAIL ekf_lane (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ekf_tracker (not signed off): 27 passed; failed: mutants, levels; not applicable: lock, frozen, antenna, rebuilt, faults
    ir-budget: lane and top together 1.65% within 3.00%
    SIGNOFF FAIL ekf_lane_eco (not signed off): 28 passed; failed: mutants; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ekf_tracker_eco (not signed off): 28 passed; failed: mutants, levels; not applicable: lock, antenna, rebuilt, faults
    ir-budget: lane and top together 1.69% within 3.00%
    SIGNOFF FAIL ekf_tracker8 (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults
    ir-budget: lane and top together 1.68% within 3.00%

Every project check in the target passed, on the first closed, the ECO
and the derivative's databases: flat timing at SS and FF in both modes (the
derivative at +10.2 ps setup, +17.9 / +10.1 ps hold, skew 35.6 / 34.4 ps
in the top and 35.1 / 31.8 ps across a lane boundary, port registers
within 18.4 / 13.3 ps of the mean), scan flush (2, 14 and 18 chains), the
four-state reset, SLVT share, floorplan (37 items in the lane, 27 at the
top, 28 at the derivative), bumps, banned cells (none in the ECO lane, the
ECO top or the derivative) and the drop budgets (1.65% first closed, 1.69%
after the ECO, 1.68% for the derivative, each against 3%).

The derivative's release run passes every check of its own at the release
bars, ``mutants`` (the same draw and survivors as at ``d3a8303``),
``record`` (15 of 15 figures equal to ``runs/signoff.csv``) and ``goals``
among them, with the whole run's figures to the last digit: +7.4 ps of
setup, +6.9 ps of hold, 260.58 mW, 10,957 um2 of cells. It fails
``levels`` alone::

    FAIL  levels       0 of 1 items passed, 0 s
            fail ekf_lane: build/signoff/ekf_lane_eco/report.json says FAIL

That report is the lane ECO's release run just before it in the same
target, which fails on mutants: at a release the lane counts only the
top's bench, 25 of 30, the open item *Release bars* in the README. The
lane ECO's whole run at ``3e840e8`` signs it off, and the derivative's
whole run, which read that report, passes ``levels``. So at the release
bars the derivative inherits the lane's listed mutant survivors and nothing
of its own. A release run of the derivative that reads the lane ECO's
whole-run report was not made (about two hours).

The released levels fail at the release bars as they did at release 1.1
and 1.2 (``runs/clock_gating.rst``, ``runs/spares.rst``): each level's own
bench catches 25 of 30 mutants against 26, and each top also fails
``levels``, which reads its lane's report from the same target, a release
report that says FAIL. The tops' figures match ``runs/signoff.csv`` (its
``record`` check passes, 15 of 15), so the first closed top, whose last
whole run predates the change to ``rtl/top/top_ingress.sv``, gives release
1.2's figures at the current RTL. Its survivors' proofs again stopped with
empty logs (``runs/mutant_survivors.rst``).
