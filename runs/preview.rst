Preview: synthesis and layout of every level
============================================

The lightning-rate preview (``runs/lightning.rst``, specification *Preview
sums* and *Preview*) adds a preview unit to every lane and a preview solver
with six shared multipliers to the top's central units. Every level was
synthesized and laid out again on the 7:1 strip, the kit update ECO was
made again on the new lane and top, and the eight-lane derivative was built
again from its first synthesis. The figures below come from the integration
branch at the commits named, with the layout scripts as landed; each stage
ran on 4 threads (8 for routing).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells before
     - Cells with the preview
     - Registers
     - Cell area (um2)
     - Slack estimate
   * - ``ekf_lane``
     - 31,799
     - 37,004 (+16.4%)
     - 3,993
     - 5,619.8
     - +2.0 ps
   * - ``ekf_tracker`` (own cells)
     - 55,554
     - 79,544 (+43%)
     - 11,294
     - 11,080.1
     - +12.8 ps
   * - ``ekf_tracker8`` (own cells)
     - 61,866
     - 85,479
     - 13,250 (scan)
     -
     -

The preview solver alone synthesized to 20,848 cells with 2,379 registers.
Its critical path is the CORDIC's double step.

Outline
-------

The lane's outline is derived from its own area at 54% (specification,
*Floorplan*), and the central region from the central units' area, which
now include ``u_preview`` and ``u_select`` (9,904 um2 with scan flops,
against 6,516 before). The flow took the widest and lowest lane that leaves
the central units their room:

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - With the preview
   * - ``ekf_lane``
     - 112.32 x 86.94 um (9,765 um2)
     - 116.64 x 96.66 um (11,274 um2), 53.9% with scan flops
   * - ``ekf_tracker``
     - 869.184 x 124.2 um (107,953 um2)
     - 933.984 x 133.92 um (125,079 um2), central region 198.72 um
       (172.8 um needed at 60%)
   * - ``ekf_tracker8``
     - 1,072.224 x 153.36 um (164,436 um2)
     - 1,149.984 x 164.7 um (189,402 um2), spine 57.78 um

Each die area is over its limit in ``signoff/ekf_*.limits.toml`` (9,800,
110,000 and 175,000 um2), which the outline of the previous RTL set. The
rows stand in ``signoff/pending`` until the limits are set again at the
new RTL freeze.

Fixes found by the layout
-------------------------

- Placement of the lane stopped on 144 endpoints without constraint: the new
  input ``jm_go`` had no input delay. It is timed with the Jones matrix
  from the spine (``57b787e``).
- The derivative's clock trunk found no free site for the tap above lane 1
  within 20 sites, where an earlier trunk cell 1.6 um wide stood on the
  same row. The search now goes to 40 sites (``c69920a``).
- After the kit update the ECO of the top ended at -27.3 ps (TNS -173 ps)
  on the path from the preview solver's angle registers through the pass
  select into the Jones update's products, whose launch clock, behind the
  solver's gates, came 60 ps after the capture clock::

    Startpoint: u_preview.u_test.beta[45]$_SDFF_PP0_
    Endpoint: u_rebuild.delta_low[0][21]$_DFF_P_
                          485.9  485.9   clock network delay (propagated)
                          425.3 1334.3   clock network delay (propagated)
                                -27.3   slack (VIOLATED)

  The angles settle two cycles before the verdict, so a copy loaded one
  cycle after them, beside the update, is ready at the verdict and keeps
  every latency (``7aabbe2``). The ECO of the top then ends at +5.2 ps.

Routed results
--------------

From the flow's own reports at SS and FF (commit ``7aabbe2``, the layout
scripts of ``dee97bd``):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at SS / FF
     - Global route overflow
     - Detailed route
   * - ``ekf_lane``
     - +11.8 ps
     - +30.4 / +11.4 ps
     - 57
     - 0 violations
   * - ``ekf_tracker``
     - +5.7 ps
     - +28.0 / +12.1 ps
     - 85
     - 0 violations
   * - ``ekf_lane`` after the ECO
     - +6.0 ps
     - +28.5 / +11.8 ps
     - 
     - 0 violations, 4,527 cells added, 2,248 removed
   * - ``ekf_tracker`` after the ECO
     - +5.2 ps
     - +19.8 / +11.2 ps
     - 
     - 0 violations
   * - ``ekf_tracker8``
     - +1.3 ps before the clock balance
     - +26.1 / +10.5 ps
     - 149
     - 0 violations

Global routing left some overflow at every level, which detailed routing
cleared. The previous layouts had none.

Flat timing and the clock plan
------------------------------

``make checks`` passes the scan flush, the four-state reset and the SLVT
share at both levels, and flat timing at FF in both modes. At SS the first
closed top meets setup (+5.7 ps) and hold (+28.0 ps), its skew (35.7 ps,
limit 40), the boundary skew (31.2 ps, limit 50) and the port registers
(14.1 ps, limit 30), but lane 5's insertion is 200.4 ps against the plan's
200 ps (195.7 to 196.9 ps in the other lanes). The taller lane put its
clock root 48 um from the pin, and the top's leaf buffer to lane 5 drives
60 um of wire against 43 um to the others, so the wire inside lane 5 is
slower.

Three changes of the clock tree were tried on copies of the build:

.. list-table::
   :header-rows: 1

   * - Change
     - Lane insertion at SS
     - Top skew at SS
     - Other
   * - none (landed)
     - 195.7 to 200.4 ps
     - 35.7 ps
     - ECO: lane 5 at 203.2 ps
   * - lane root moved to the clock pin
     - 192.9 to 197.6 ps
     - 51.8 ps
     - ECO: lane 1 at 200.2 ps, top skew 53.5 ps
   * - the top's lane buffers moved over the lanes' pins
     - 187.6 to 192.7 ps
     - 36.2 to 50.2 ps
     - flat setup -7.2 ps where the move came after the tree's repair
   * - both
     - 192.3 to 195.9 ps
     - 45.8 ps
     - flat setup -1.4 ps

Each change that shortened the lanes' clock wires let the top's tree come
out 10 to 16 ps wider, since the tree builder then balanced the lanes'
new latency against the top's gated branches in the spine. The layout
without a change misses the plan's insertion by 0.4 ps (3.2 ps after the
ECO) and meets every other flat target, so it stays, and the miss stands in
``signoff/pending``.

The derivative's flat timing (``make checks-top8``) meets setup at SS
(+6.0 ps) and hold at SS (+28.5 ps) and passes its scan flush, but fails
hold at FF (-5.0 ps, TNS -16.9 ps), the top's skew (58.5 ps at SS,
62.7 ps at FF) and the boundary skew at SS (70.4 ps). Its latest registers
are the reduction stages' delay steps in the spine::

    flat: top skew 58.5 ps over 13250 registers, mean arrival 760.4 ps,
      from u_tracker.u_ingress.lane_sym_data[252]$_DFF_P_/CLK at 731.4
      to u_tracker.g_west[2].g_inner.u_stage.g_delay.delay_sums[502]$_DFF_P_/CLK at 790.0

Those steps hold each lane's sums until the running sum reaches them, since
the lane sends its two beats in consecutive cycles (design review P4). There
are 1,566 of them at eight lanes, each step behind a gate of its own, and
the same gated steps are the latest registers of the six-lane top. A lane
rule that spaces every ``acc_valid`` pulse three cycles from the one before
would let the stages read the lanes' ports directly and remove them; that is
a change of the lane's sequencing, with its own review, and is not made
here.

Sign-off
--------

Whole runs with ``--record`` on the databases built at ``dee97bd``, one at a
time, from the integration worktree (so ``lock`` had nothing to compare;
CI compares it)::

    SIGNOFF FAIL ekf_lane (not signed off): 26 passed; failed: goals
            fail die_area_um2: 11274 (at most 9800)
    SIGNOFF FAIL ekf_tracker (not signed off): 25 passed; failed: levels, goals; open: mutants
            fail ekf_lane: build/signoff/ekf_lane/report.json says FAIL
            fail die_area_um2: 1.2508e+05 (at most 1.1e+05)
    SIGNOFF FAIL ekf_lane_eco (not signed off): 26 passed; failed: frozen; open: goals
            fail base_layers: 48 changes: cfg_alpha_q[0]$_DFF_P_ (SDFHx1_ASAP7_75t_R gone from 38.124 1.62 R0), ...
            fail listed: 1 frozen.except names that match no change: load_*

The ECO lane's ``frozen`` failed on 24 of the lane's pin registers, which
the ECO resized in place (SDFHx1 to SDFHx2), and on ``load_*``, which no
longer matches a change. Its ``except`` list now names the pin registers
(``*_q*DFF*``) beside the other registers and drops ``load_*``; ``--only
frozen`` then passes (6 of 6). The ECO lane's figures: +12.8 ps of setup,
+11.6 ps of hold, a drop of 0.65%, 32.9 mW.

The lane's first run without the ``[[retimed]]`` entry also failed ``rtl``:
synthesis names the registers of the three product arrays apart from the
RTL reader, as it did in the ECO's netlist, so the comparison paired none
of the 1,272; the first closed lane's configuration now lists them as the
ECO's does, and ``equiv`` proves the netlist equal to the RTL. ``levels``
fails at the top only because the lane's report of the same run fails on
its die area, whose row was added to ``signoff/pending`` while that run was
under way.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ekf_lane``
     - ``ekf_tracker``
   * - Setup / hold slack, all corners
     - +14.7 / +11.1 ps
     - +10.1 / +12.1 ps
   * - Static drop
     - 0.64% (VDD)
     - VDD 1.04%, VSS 1.97%; 2.61% with the lane (``make ir-budget``)
   * - Power at the workload
     - 31.8 mW
     - 198.2 mW
   * - Mutants
     - 27 of 30, control 20 of 20
     - 25 of 30, control 15 of 20 (open, ``tool:`` row)

Not run
-------

The ECO top's and the derivative's whole sign-off, and a whole
``make signoff`` from an empty build folder, were not run on these layouts.
