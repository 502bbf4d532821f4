Design review
=============

Each row below is a fault that the design review of the plan found by
working concrete cases through it, with the fix now in the specification and
the test or run that covers it. Rows R16 and R17 come from a second review
of the plan, rows V1 to V5 from the review of the lane's outline change,
rows G1 and G2 from the review of release 1.0, row G3 from the reading of
the mutants check's verdicts in release 1.2, rows I1 and I2 from the review
of release 1.2, and rows E1 to E7 from the review of the eight-lane
derivative. Row L1 comes from runs of a rotation at the rate reported for
lightning on aerial fiber, rows P1 to P8 from the review of the preview
that mends it, and row P9 from runs of short blocks before a previewed block
and the review of its fix.
Every bench run named here exists and passes. On the layouts with the
preview the scan shift simulation passes through every chain of both
routed netlists, first closed and after the ECO, and the flat-timing script
passes at FF in both modes and fails at SS on one lane's insertion delay
(``runs/preview.rst``). The ECO databases hold no banned cell. Whole
sign-off runs of the ECO databases were made in the release run
(``runs/release.rst``), at release 1.1 (``runs/clock_gating.rst``), at
release 1.2, laid out again with the spares (``runs/spares.rst``), and,
for the lane, on the layouts with the preview (``runs/preview.rst``). V1 stays open: the release runs of
release 1.2, and those of release 1.3 in ``make signoff`` at ``2158cfc``
(``runs/tracker8.rst``), still fail on mutants, whose gate survivors G1's checks catch in
RTL runs but not in the sign-off's mutant runs (row G3).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Row
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - serious
     - A lane that gates its clock at the root also stops its enable and pin
       registers, so it never sees a later enable or reset, and its frozen
       sums are added to every later block.
     - Only the datapath and memories are gated. Control and pin registers
       run on the free clock, and the gate is open in reset, initialization
       and with ``scan_en``. ``reduce_stage`` adds a lane only when it was
       enabled for the block.
     - Bench run ``lane_disable``.
   * - R2
     - serious
     - A length change that lands between a bank's first write and its first
       issue is seen by the two sides at different blocks, so stale words are
       summed.
     - Every configuration value is taken at the block's first symbol. The
       lane keeps length, enable and ``ALPHA`` with the bank, and the top
       keeps the rest with the block.
     - Bench run ``config_phase``.
   * - R3
     - serious
     - Lanes that decide drops on their own fall out of step when one is
       re-enabled during short blocks, and state words mix blocks.
     - ``top_ingress`` decides acceptance once and sends it to every lane with
       the first symbol. Every lane counts drops, whatever its enable.
     - Bench run ``short_blocks`` (drop counts of every lane read back).
   * - R4
     - serious
     - Full-scale sums of eight lanes need 35 bits and wrap a 32-bit running
       sum. Without information, the covariance grows by ``q`` every block
       until it overflows.
     - Lane sums saturate at 32 bits and each reduction stage widens by one
       bit. The covariance diagonal is clamped, and the angles are held below
       a determinant floor.
     - Bench runs ``full_scale`` and ``loss_of_signal``.
   * - R5
     - serious
     - A registered ``scan_en`` at the lane pin arrives one edge late, so the
       first shift edge captures.
     - ``scan_en`` goes straight to its loads.
     - Scan shift simulation through every chain of both netlists.
   * - R6
     - serious
     - A 24 x 24 product with its adder needs 930 to 1,110 ps at SS, so a
       9-cycle solve with one product a stage does not hold.
     - Block floating point with 18-bit mantissas. Every wide product takes
       two stages, and the solve is budgeted at 12 cycles within
       ``D + L <= 32``.
     - Trial synthesis and placement of the solver at SS, the RTL assertions
       on ``L`` and on the 96-cycle block, and the ``workload`` run
       (``FIGURE block_cycles``).
   * - R7
     - serious
     - The top's units may count 45,000 to 60,000 cells against 17,000, which
       changes the lane count and the outline.
     - The top is counted at its first synthesis and the plan corrected from
       the count. The RTL builds at 6, 7 and 8 lanes. No function is cut.
     - First synthesis of both levels, recorded in ``runs/``.
   * - R8
     - serious
     - With one feed point per bump on a 50 um grid the top's drop exceeds a
       2% share.
     - Bumps are modeled as points along the M9 straps under a 16 um pad, and
       the limit is split into 2.25% for the top and 0.75% for the lane.
     - Sign-off ``ir`` at both levels, with the bump model in the
       integration notes.
   * - R9
     - serious
     - Repeated constellation points are common, and a two-stage modify or a
       reciprocal of two multiplies cannot forward in time.
     - The modify step is one stage from the forwarded variance, the squared
       error is weighted before the read, and the weight comes from a short
       table.
     - Bench run ``forwarding`` (every distance from 1 to the forwarding depth
       plus one).
   * - R10
     - minor
     - The loop table miscounted the spine and counted the lane's ``jm``
       register twice, and ``D`` spanned the block.
     - ``D`` and ``L`` are listed register by register in
       ``doc/pipeline.rst``, and ``D`` starts at the last symbol's issue.
     - RTL assertions on ``L`` and ``64 + D + L``.
   * - R11
     - minor
     - With ``scan_en`` held at 1, no edge passes an ICG in the timer, so
       neither the flow nor the mode ``shift`` would time a gated register.
     - The flow's constraints leave ``scan_en`` free. In ``func`` sign-off
       holds ``scan_en`` at 0, and in ``shift`` it holds the scan flops'
       ``SE`` pins at 1 and leaves ``scan_en`` free, so every gate passes the
       scan clock.
     - Sign-off timing and flat timing in mode ``shift`` at both levels, and
       the hand-off ``LEVEL_shift.sdc``.
   * - R12
     - minor
     - The kit has no mux cell, and a clock mux of AOI22 cells would be banned
       by the kit update.
     - One clock port. The chip selects the shift clock, and ``scan_clk`` is
       defined on ``clk`` in ``shift``.
     - Sign-off ``sdc`` and ``clocks`` in both modes.
   * - R13
     - minor
     - The first lane outline gave 51.7% utilization, not 54%.
     - The outline is set from the first synthesis at 54%, taps counted.
     - ``scripts/check_floorplan.py`` on the placed lane.
   * - R14
     - minor
     - An ECO sign-off that reads the unpatched kit would pass without the ban
       or the capacitance increase.
     - The update patches a run-time copy of the kit, which the ECO flow and
       its sign-off configurations name. A script counts banned instances.
     - ECO sign-off at both levels and the banned-instance count.
   * - R15
     - not a fault
     - Output budgets were computed from the clock pin, leaving no margin.
     - Port budgets count from the mean clock arrival at the registers, and
       port registers sit within 30 ps of that mean.
     - Sign-off ``clocks`` at the top and the flat-timing script.
   * - R16
     - serious
     - Adding solved increments to stored angles turns the wrong way away
       from zero rotation, because the lanes' Jacobian is for a rotation
       applied after ``J``. At ``a = pi/2`` a +0.05 rad correction about
       ``S2`` turns ``y`` by -0.05 rad and the error grows.
     - No stored angles. The top keeps ``J`` as two complex numbers and
       forms ``J' = R(delta) J``, with a norm step every block, so the
       increment acts in the lanes' frame.
     - Bench run ``rotation`` (full turns about each axis, from an
       independent channel model).
   * - R17
     - serious
     - With one-symbol blocks, the next block's sums can reach the root about
       19 cycles after the solve, before a shared-multiplier prior is ready,
       and the root would add the old prior.
     - The root waits for the prior, and acceptance keeps at least ``F``
       cycles between blocks (68 with six lanes, row P3) so that the wait
       does not overrun a bank.
     - Bench run ``short_loop`` (lengths 1, 2, 8, 15, 16 and 17 back to back)
       and the RTL assertion on bank occupancy.
   * - V1
     - serious
     - At a release the sign-off counts mutants by each level's own bench
       alone. The top's bench caught 25 of 30 and the lane reached its bar
       only with the lane-level bench, so neither level would pass. Making
       the lane-level bench the lane's own would also take the lanes' power,
       and the six lane loads of the top's drop, from a workload that has no
       sustained blocks.
     - The lane keeps the top's bench as its own, and the lane-level bench
       stays an extra bench. The top's bench is strengthened until both
       levels reach 26 of 30 and 14 of 20 in control.
     - Whole ``signoff run --release`` of both ECO configurations at commit
       ``fad0246`` (``runs/release.rst``); the sign-off takes no ``--only``
       with ``--release``. Open: both fail on mutants alone, 25 of 30 at
       each level by the top's bench. No input reaches the survivors, whose
       reasons are in ``signoff/pending`` and ``runs/signoff.rst``.
   * - V2
     - minor
     - The locked planned sizes were twice the specification's, so the
       ceilings did not follow the first synthesis.
     - The planned sizes stay at the first synthesis. The ceilings are twice
       them, and the locked ``cells`` settings are 42,400 and 74,100, since
       the sign-off's ceiling is 1.5 times the setting.
     - Sign-off ``size`` at both levels.
   * - V3
     - minor
     - The central units need about 110 um at the square lane's height and
       about 126 um at 86 um, so a lower lane needs a wider central region.
     - The lane's outline is chosen so that the 7:1 strip leaves the central
       region 1.1 times the central units' need at 60%.
     - The central width that the top's floorplan reports.
   * - V4
     - minor
     - A lane whose width is not a multiple of 0.432 um puts lanes 1 to 5 off
       the top's M5 tracks, as the 4.0 um channels did.
     - The lane's width is a whole number of 4.32 um M7 strap pairs, which
       is also a whole number of sites and M5 tracks.
     - The top's detailed route with no pin-access error.
   * - V5
     - minor
     - The lane's die-area goal of 9,800 um2 leaves about 0.8% over its
       cells, taps and SRAMs at 54%, which covers grid snapping only.
     - The outline is sized at 54% on the placed scan netlist and snapped
       once in each direction.
     - The sign-off's die-area goal and ``scripts/check_floorplan.py``.
   * - G1
     - serious
     - A clock gate held open, or a gate enable that loses its reset term,
       passes every bench run. The top's survivors 1 and 6 (control 93 and
       100) and the lane's 3 and 5 are such gates, and no run checked that
       every gate is open in reset.
     - The specification tabulates every gate with its enable and what its
       registers do while the enable is low. Three assertions per gate check
       the table in every bench run: no gated edge without the enable, an
       edge in every reset cycle, and a hold where a held value is read. The
       synthesized netlists stay byte-identical.
     - ``make gate-faults``, in which each of the 133 assertions fails on a
       forced gate, and the survivors applied to a scratch copy of the RTL
       (``runs/clock_gating.rst``). The sign-off's mutants check still counts
       these survivors, because its mutant runs leave the RTL's assertions
       out.
   * - G2
     - minor
     - Neither level has spare cells, so a late functional fix could not be
       made in metal only.
     - Both levels carry fixed groups of spare cells, every point where
       logic may go within 25 um of a group (specification, *Spare
       cells*), and the integration notes give the metal-only fix
       procedure.
     - The placement stage, which fails on a point out of reach; the
       floorplan check's spare section; ``frozen`` with ``base_layers`` in
       both ECO configurations, which holds every spare to its master and
       place through the ECO (``runs/spares.rst``).
   * - G3
     - minor
     - The reasons listed for the mutant survivors came from reading the
       RTL. The mutants check's own verdict differs: its proofs at the top
       end at their 20 s limit before printing anything, so it can neither
       replace the gate survivors, whose extra loads nothing uses, nor set
       aside the relabelled SRAM address.
     - No design change. The gate survivors and the address relabelling
       stand as ``tool:`` rows with the gate assertions and ``make
       gate-faults`` in their place. The other survivors need states that
       no input reaches within the specification (a count of 2^32 - 1, a
       variance of 2^30, a matrix of more than unit norm, a one-cycle
       reset), and no bench test was added.
     - The proof and set-aside logs (``runs/mutant_survivors.rst``) and
       the survivor replay, which compares every output port of each
       survivor's copy with the original in every cycle
       (``runs/mutant_replay.rst``, row I1).

   * - I1
     - serious
     - The survivor record's finding that no test reaches a survivor rested
       on a comparison of hand-edited RTL copies that was not in the
       repository, so it could not be repeated.
     - ``make mutant-replay`` applies each survivor's change, as the
       mutants check describes it, to a renamed copy of the RTL under
       ``build/``, runs the bench's cases and eight seeded stress stimuli on
       both copies, and compares every output port in every cycle. It fails
       on a caught control that shows no difference.
     - The replay of both released levels and of the derivative, and its
       failing run on caught mutant 22 (``runs/mutant_replay.rst``).
   * - I2
     - minor
     - The ECO lane's RTL comparison lists 1,272 product-array registers
       under ``[[retimed]]``, though synthesis did not move them. Their
       names differ between synthesis and the RTL reader.
     - Kept with its reason. The lane's synthesis with the preview names
       them apart from the RTL reader too, so the first closed lane's
       configuration lists them as well, and equiv proves both netlists
       equal to the RTL with registers free.
     - ``runs/eco.rst`` and the lane's ``rtl`` and ``equiv`` checks.
   * - E1
     - serious
     - At eight lanes ``D + L`` is 32, one more than at six, and a 64-symbol
       block with a write of ``BLOCK_LEN`` = 16 inside it, followed by
       16-symbol blocks at the 48-cycle floor, brings the bank reuse to its
       limit. The bench run shows no collision at 48 but no cycle to spare:
       the fourth block reaches the lane in the cycle after the second
       starts to issue.
     - The short-block floor at seven or eight lanes is one cycle above
       the six-lane floor, behind ``NUM_LANES`` (69 against 68 with the
       preview, row P3). The specification derives the bank reuse
       (``2F >= P + 59 + D + L``), and the interface and the model carry
       the rule.
     - ``bank_reuse_l8``, which fails on the previous rule and passes on
       this one (``runs/bank_reuse.rst``); the short-block,
       configuration, reset and lane-disable runs at eight lanes in the
       derivative's bench.
   * - E2
     - minor
     - The plan counted nine channels, but the floorplan puts one beside
       every lane, so eight lanes need ten and the lane row is 941.76 um.
     - The floorplan script places ten channels and sizes the strip from
       them.
     - The floorplan script's outline report and the derivative's
       sign-off goal on ``die_area_um2`` (``runs/tracker8.rst``).
   * - E3
     - minor
     - A central region set only from the need is no whole number of
       4.32 um and would move lanes 4 to 7 off the M5 tracks and the M7
       straps.
     - The central width is rounded up to a whole number of 4.32 um
       (129.6 um).
     - The derivative's detailed route, which ends with no violation
       (``runs/tracker8.rst``).
   * - E4
     - minor
     - The sign-off's bench may not override parameters, so a netlist
       renamed in synthesis alone would leave the bench, mutants, netlist
       simulations and equivalence without an eight-lane RTL top.
     - The one-file wrapper ``ekf_tracker8``, its own design description,
       and the bench's design module set by a define.
     - The derivative's function group in CI.
   * - E5
     - minor
     - The reset register at the middle of the south edge reaches the outer
       reduction stages and broadcast gates, about 490 um, with a high
       fanout, and the broadcast's quarter-point register is about 290 um
       from the far lanes' pins.
     - Both are timed at placement and after routing at SS. They meet the
       clock, so no reset repeater register was added and the minimum
       reset length stays 8 cycles.
     - Routed timing at SS of the derivative and the reset run at eight
       lanes (``runs/tracker8.rst``).
   * - E6
     - minor
     - The far lanes' clock pins are 560 to 590 um from ``clk``, and the
       top's mean arrival rises, while the neighbours are clocked at that
       mean.
     - A designed trunk, balanced by construction to each half and each
       lane (specification, *Eight-lane derivative*); the integration notes
       give the derivative's own mean arrival.
     - ``make checks-top8`` (flat timing of the derivative, port registers
       within 30 ps of the mean).
   * - E7
     - minor
     - The drop argument used the average power density, but the worst
       nodes are the lanes' centres, each the same lane under the same
       straps.
     - About 1.2% at the top and 0.47% in the lane are expected.
     - The derivative's sign-off ``ir`` and ``make ir-budget-top8``
       (``runs/tracker8.rst``).
   * - L1
     - serious
     - A Jones rotation of 0.2225 rad per 64-symbol block at the full rate
       (5.1 Mrad/s in Stokes space, the rate measured on aerial fiber and
       correlated with lightning strikes in "Field measurements of SOP
       transients in OPGW, with time and location correlation to lightning
       strikes", Optics Express 25(9), 2017) is not followed. Each block is
       derotated with the matrix of the block before it and sliced against
       decisions, so the channel moves by a whole block's rotation before a
       symbol is sliced, and past about 0.07 rad the outer points cross
       their decision boundaries. After five such blocks the residual is
       0.65 to 0.89 rad, and over the last 20 of 200 still blocks the loop
       still rests about 0.30 rad from the nearest symmetry.
     - The write-side preview (specification, *Preview sums* and
       *Preview*). Each lane sums fourth-order moments of the raw symbols
       while it writes a block, the top solves the error of the previous
       block's matrix from them, and when the test fires the block issues
       with the preview's matrix and the reset prior. The block waits for
       its verdict, 45 cycles after its last symbol (46 with seven or eight
       lanes). The loop, ``D``, ``L`` and the state word's fields are
       unchanged. A previewed block's state word leaves 40 cycles later
       (41 with seven or eight lanes).
     - ``lightning_a`` and ``lightning_b`` at six, seven and eight lanes,
       and ``recovery`` and ``recovery_l8`` (0.5 rad a block, locked again
       from the first still block), in every sign-off bench and in
       ``make bench-lanes`` (``runs/lightning.rst``).
   * - P1
     - serious
     - With eight lanes ``64 + D + L`` is exactly 96. If a fired preview's
       matrix were made by a second pass through the Jones update one cycle
       after the loop's pass, each fire would delay every later block by a
       cycle at the full rate, and a channel that fires on every block
       would, after about 35 blocks, write a bank before its block issues.
     - The preview pass needs only the previous matrix and ``beta``, so it
       runs as soon as the verdict is known and its matrix is broadcast in
       the cycle of the loop's matrix. When the verdict comes in the cycle
       of the loop's increment, the preview pass goes first and the previous
       block's state word leaves one cycle late. Issue times are always the
       later of the two terms.
     - The testbench times every state word at six, seven and eight lanes
       (a word one cycle late only before a previewed block), and RTL
       assertions check that each go is sent once, after its verdict and
       the loop's pass, in the cycle of the later event.
   * - P2
     - serious
     - A previewed block's sums can reach the top before the matrix of the
       block before is decided, which the preview needs as its frame. If
       the frame terms and the solve took longer than the loop of the block
       before, the issue would depend on a third term that the rule does
       not give.
     - Six shared multipliers: the frame terms take 19 cycles and the solve
       25, 44 in all from ``frame_valid``. The loop's increment of a block
       before of ``N'`` symbols comes ``N' - 7 + D + L`` cycles after
       ``frame_valid``, later than the verdict for ``N'`` of 21 or more, so
       a block is previewed only after such a block (row P9).
     - An RTL assertion that block terms never start before the frame terms
       are complete, and ``short_before`` and ``short_before_l8``, which
       time every state word behind blocks of 1 to 24 symbols.
   * - P3
     - serious
     - A short block that waits behind a previewed 64-symbol block starts
       to issue 40 cycles later than before, so with the floor of 48 (49)
       the second block after it overwrites its bank before it issues.
     - ``F`` rises to 68 cycles with six lanes and 69 with seven or eight,
       from ``2F >= P + 59 + D + L``, and the acceptance rule uses ``F``
       for blocks of up to ``F - 32`` symbols.
     - ``bank_reuse_l8`` (a previewed block, then short blocks ``F - 1``
       and ``F`` apart), ``short_loop`` with 17-symbol blocks, and the
       lane's assertions on bank reuse.
   * - P4
     - serious
     - The lane's sums reach the reduction stages one cycle later at each
       stage, so the far lanes' ports would be overwritten by the second
       beat before the running sum passes them.
     - Each inner reduction stage delays its lane's values by its distance
       from the outer stage.
     - Every bench run with previewed blocks compares the state words with
       the model (the preview would otherwise fire on wrong sums), and an
       assertion checks that each stage's delayed pulse meets the running
       sum.
   * - P5
     - moderate
     - Below 256 symbols a block's preview is noisier than the
       decision-directed capture (a 99th percentile of about 0.1 rad at 96
       symbols), so a preview on short blocks or few lanes would replace
       good matrices with worse ones.
     - Only blocks of at least 256 symbols over the enabled lanes are
       previewed. Other blocks keep their timing and have no beats.
     - ``short_blocks`` and ``rotation`` (no previewed block, timing as
       before), ``config_phase`` (``PREVIEW_LIMIT`` and the length written
       at the phases of a block).
   * - P6
     - moderate
     - At rest the preview fires now and then on the noise of the
       constellation and resets the block's prior.
     - The test limit scales with the block's size, and a preview that
       fires at rest lands within the decision-directed capture, so the
       block's own solve removes the rest.
     - The lightning runs, whose last 20 blocks stay below 0.01 rad with
       false fires in the still blocks.
   * - P7
     - moderate
     - The preview adds about 16% to the lane's cells and about 40% to the
       top's own, so the lane exceeds its 54% utilization in the present
       outline and the central units exceed their region.
     - The lane's outline is derived again from its synthesized area at
       54%, and the central region from the central units' area, on the
       same 7:1 strip (specification, *Floorplan*).
     - ``make check-floorplan`` and the sign-off's placement and routing.
   * - P8
     - minor
     - A state word's ``delta`` is the increment against the matrix that
       the block used, which is the preview's when it fired, so a
       derotator that integrates increments misses the preview's steps.
     - The specification and the integration notes say so, and the state
       word's ``p`` and ``q`` are the estimate to use.
     - None needed.
   * - P9
     - serious
     - A previewed block behind a block of fewer than 20 symbols (19 with
       seven or eight lanes) that waits for the loop issues late: its sums
       wait for the frame terms of the block before, ready 18 cycles after
       that block starts to issue, and the verdict then comes after the
       loop's increment of the short block. Behind exactly 20 symbols (19)
       the verdict meets that increment, and the short block's word leaves
       a cycle late although the two terms differ.
     - A block is previewed only when the block before has at least 21
       symbols, or as the first block after reset. A faster frame program
       cannot serve, since after a 1-symbol block even a frame in no time
       leaves the 25-cycle verdict after the increment, and a frame from an
       older matrix would change the preview's arithmetic and need a second
       base matrix in the update. The first block after a change of
       ``BLOCK_LEN`` from 20 or fewer loses its preview even where its sums
       would not wait; the integration notes say so.
     - ``short_before``, ``short_before_l7`` and ``short_before_l8`` (on the
       previous rule 20 words late at six lanes and 18 at eight); RTL
       assertions that the frame terms take 19 cycles and that a verdict
       whose sums waited comes before the loop's increment of the block
       before; the model test of the rule.
