# Ambanja-EKF

Ambanja-EKF is the polarization tracker of a 1.6T coherent DSP. It follows
the 2x2 MIMO equalizer, derotates each dual-polarization symbol by the
current Jones matrix, slices it to 64-QAM, and accumulates the
information-form contributions of a three-angle extended Kalman filter.
Once per block of 64 symbols it solves the 3x3 update with process noise,
rotates the Jones matrix by the increment and sends a 160-bit state word to
the derotator. While the lanes write a block, a blind preview of its
fourth-order moments lets the top correct the matrix before the block is
sliced, so the tracker follows rotations of up to 0.25 rad a block
(5.7 Mrad/s in Stokes space), beyond the 5.1 Mrad/s measured on aerial
fiber during lightning. It is implemented in ASAP7 for 1.1 GHz at SS
(0.63 V, 100 C) as a top, `ekf_tracker`, and six copies of a hardened lane
partition, `ekf_lane`, each with three 64x64 SRAMs. The derivative
`ekf_tracker8` is the same tracker with eight lanes and 24 SRAMs, a second
top level that uses every symbol of the bus, built on the updated kit with
the lane after its kit update ECO.

![Routed top after the kit update ECO](runs/top_eco_route.png)

## Status

**Main: the lightning-rate preview with the short-block rule, laid out
again at every level and not yet signed off as a whole.** Each lane sums
fourth-order moments of the raw symbols while it writes a block, and the
top solves from them the error of the previous block's matrix; when the
error is large the block issues with the preview's matrix and the reset
prior (specification, *Preview sums*, *Preview* and *Tracking rate*; design
review rows L1 and P1 to P9). A block is previewed only when the block
before it has at least 21 symbols, so that every previewed block issues at
exactly the later of the two terms of the latency rule
(`runs/short_before.rst`). What a user sees at the ports: a previewed block
issues 45 cycles after its last symbol (46 with seven or eight lanes), the
floor of the acceptance rule is 68 cycles (69), the first block after a
change of `BLOCK_LEN` from 20 or fewer symbols has no preview, and the
registers `PREVIEW_LIMIT` and `PREVIEW_COUNT` are new (`doc/interface.rst`).

Every level was laid out again with the rule: the top first closed and
after the kit update ECO, and the derivative from its first synthesis. The
lane's netlist did not change, and its layout and ECO came out identical.
The six-lane top's routed clock tree is now evened out at its leaves
(`runs/clock_closure.rst`), which meets every flat clock target of both
six-lane databases. The die-area limits are the preview's outlines; the
lane and the top meet them, and the derivative's outline grew by one
4.32 um pitch (`signoff/pending`).

The figures below come from the databases built at `dcab1a9` (the six-lane
top, its ECO and the lane) and `cfcac9f` (the derivative, which the landed
scripts rebuild byte-identical). No script or patch of an earlier
ECO or metal change is left that the new layouts do not run.

| Step | Verdict |
|---|---|
| CI (`bash .ci/run`) on a clean clone of `de2d84d`, empty HOME | 14 passed, 0 failed, in 33 minutes |
| Bench runs | all pass at six, seven and eight lanes (`make bench`, `make bench-lanes`, the sign-off benches), `short_before` at each lane count among them |
| `ekf_lane` | not run again: the database is byte-identical to the one whose whole run at `dee97bd` failed only `goals`, against the previous 9,800 um2 limit; its 11,274 um2 meets the new one |
| `ekf_lane_eco` | `SIGNOFF PASS`, 29 checks (whole run at `33c3019`, on the same database) |
| `ekf_tracker` | no whole run on the new database; `--only clocks` on it passes 10 of 10 (clock slew 49.5 ps at TT against 60, port skew 15.5 ps at SS), since the leaf evening takes tree buffers out |
| `ekf_tracker_eco` | `SIGNOFF FAIL`: 27 passed; failed: `frozen` and `record`; open: mutants (24 of 30) (whole run at `33c3019` on the ECO database before the leaf evening). `frozen` failed on the angle copies that the ECO resizes and on `rst_*`, which matched no change: with the list mended, `--only frozen` passes 6 of 6. `record` failed because the recorded figures are those of the layouts before the preview, and only a run with `--record` renews them. `full_scale` has since gained the catch that takes the draw back to 25 of 30 |
| `ekf_tracker8` | whole run at `dcab1a9` on the landed database, cut short by the machine's memory limit in its last check (`routing`), when three `--only` runs were started beside it. Every other check that ran passed, `mutants` (26 of 30) among them, but `ir`: VSS 2.69% against 2.25%, read at the bump points of the previous outline, which `make bumps-top8` has since written again |
| Project checks, first closed | scan flush, four-state reset, SLVT and every flat-timing target pass (`make checks`) |
| Project checks after the ECO | scan flush, four-state reset, SLVT and every flat-timing target pass (`make checks-eco`) |
| Project checks of the derivative | scan flush (18 chains), four-state reset and SLVT pass; flat timing fails on the top's skew and the boundary skew at SS and on hold at FF (targets table) |
| Hand-off views | `make handoff handoff-top8` builds every level's views |

No whole `make signoff` from an empty build folder has been run at this
commit. It takes about five and a half hours and is the next step.

Closed:

- Every previewed block issues at the later of its two terms, the
  exception included, at six, seven and eight lanes: `short_before`,
  `short_before_l7` and `short_before_l8` time every state word behind
  blocks of 1 to 24 symbols, and they failed on the previous rule (20, 19
  and 18 words late).
- The tracker follows a lightning-rate rotation: all eight lightning and
  recovery runs pass, with the largest residual from block 30 at 0.0102 rad
  and at most 0.0036 rad over each run's last 20 blocks.
- Every bench run passes at six, seven and eight lanes, in Verilator and in
  the simulator; CI runs the model tests, the regenerated cases, the
  function checks of all three designs, the clock gate fault runs, the
  lane's placement, floorplan check and equivalence, and early sign-off of
  every placed level.
- Every level routes with no violation, and the flow's own timing meets
  setup and hold at SS and FF at every level, after the ECO too.
- Flat timing of the six-lane top, first closed and after the ECO: lane
  insertion 190.5 to 195.2 ps at SS, the top's skew 37.9 ps (32.5 ps after
  the ECO), the boundary skew 46.6 ps (47.3 ps), port registers within
  17.3 ps (19.1 ps).
- The die areas of the lane (11,274 um2) and the top (125,079 um2) meet
  their limits.

Open:

- **Sign-off.** The whole `make signoff` from an empty build folder, with
  the `record` rows renewed by its runs. It also gives the first drop
  figures of the top, its ECO and the derivative at their own bump points:
  the committed points were the previous outlines' until `b8671e7`, and
  the derivative's whole run read 2.69% of VSS drop at the old ones.
- **Derivative clock** (`flat-timing-top8` in `signoff/pending`): the
  top's skew is 42.8 ps at SS, the boundary skew 63.8 ps at SS, and hold
  -5.6 ps at FF. The trunk's routed wire gives every lane pin the same
  delay at both corners while the top's own branch is mostly cells, so the
  lanes come early at SS, and the reduction's east outer stage gate stands
  280 um from the middle of its registers. Three changes of the clock
  tree missed (`runs/clock_closure.rst`); a gate for each half of a
  reduction stage, or its registers held beside their gate, would change
  the RTL or the floorplan.
- **Derivative die area**: 190,737 um2 against 189,403 um2. With the rule,
  synthesis gives the central units 10,034.5 um2, just over what 40
  pitches hold at 60%, so the central region takes 41.
- **Mutants at the top** (`tool:` rows in `signoff/pending`). The top's
  bench catches 25 of 30 against the bar of 26 (control 15 of 20, bar 14),
  and the derivative 26. The check's own proofs of the top's five
  survivors stop at their 20 s limit before printing anything; no test
  that the check allows can reach them (`runs/mutant_survivors.rst`).
- **Release bars.** At a release the lane counts only the top's bench; the
  lane's survivors by that bench need a one-cycle reset, a memory clock
  seen only in reset or a matrix of more than unit norm, none of which the
  specification lets a test give (`runs/mutant_survivors.rst`).

### Earlier releases

**Release 1.3 is commit `68b864c`: the eight-lane derivative
`ekf_tracker8`.** It is a second top level beside the released one, built
on the updated kit from its first synthesis with the lane after its kit
update ECO, and it uses every symbol of the bus (`runs/tracker8.rst`). The
only RTL change is the acceptance floor for short blocks, 49 cycles at
seven or eight lanes (`runs/bank_reuse.rst`), and both six-lane netlists are
byte-identical, as are the released levels' routed databases, which every
layout stage built again with the changed flow scripts. Every project check
passes on the derivative, and its clock is a designed trunk balanced after
routing by a scripted stage, which also repairs to sign-off's margins and
splits the nets whose slew comes near its limit. Its whole sign-off run
with `--record` at `d3a8303` gives **`SIGNOFF PASS ekf_tracker8: 29
passed`**: +7.4 ps of setup at SS, +6.9 ps of hold, no pin over its slew
limit, 26 of 30 mutants caught (18 of 20 in control), a drop of 1.20% at
the top and 1.68% with the lane, and 260.6 mW. `signoff/pending` has no
row for it.

`make signoff SIGNOFF_THREADS=14 SIGNOFF_FLAGS=--release` (4 h 2 min) on a
clone of `2158cfc` (the design files of this release) passed every project
check at every level and ran every level's sign-off at the release bars.
That clone's build folder held the working build's results, so every
layout stage found its inputs unchanged and rebuilt no database, and the
derivative's database came from the working tree, where only the stages
whose inputs had changed were run again. The release runs therefore reused
the build cache, and no release-1.3 record shows a database built from an
empty build folder. The derivative's release run, in that target, gives
`SIGNOFF FAIL ekf_tracker8: 28 passed; failed: levels`: every check of its
own passes at the release bars, mutants and `record` among them, with the
whole run's figures, and `levels` fails only because it reads the lane
ECO's release report from the same target, which fails on the lane's
mutants (open item *Release bars* below). The
released levels fail at the release bars on mutants, as at releases 1.1
and 1.2, and their tops on `levels`, which reads the lane's release report
of the same target; every other check passes, and the tops' figures are
release 1.2's (`record` passes). `make handoff` in the same clone built
the released levels' views again, since the flow scripts that they read had
changed, and found the derivative's, with the lane's views after the ECO,
current.

| Level | Release 1.3 |
|---|---|
| `ekf_tracker8` | **SIGNOFF PASS**, 29 checks, mutants (26 of 30) among them (whole run at `d3a8303`); at the release bars (`2158cfc`) 28 of 29 pass; `levels` fails on the lane ECO's release report (the lane's mutants, open item *Release bars*) |

**Release 1.2 is commit `af69e53`.** It adds groups of spare cells to both
levels for metal-only fixes, and both levels were laid out again and taken
through the kit update ECO with them (`runs/spares.rst`). The outline, pins,
pin order, lane boundaries and SRAM places are release 1.1's, so the
abstracts that chip integration holds stay valid, and the RTL is unchanged.
`make signoff` at `50734c5` passed every project check on both pairs of
databases, signed off the lane and left the top open on mutants alone. Its
ECO lane failed the RTL comparison on registers of three product arrays
that the ECO's split cells left unpaired; the ECO configuration now lists
them, and the run again at `76a7a9d` signs it off. The ECO top's whole run
with `--record` at `178d615` leaves it open on mutants alone and recorded
its figures in `runs/signoff.csv`. Every figure of its targets table
(`runs/spares.rst`) was met at both levels. `signoff run --release` of all four at `76a7a9d`
fails on mutants, as at release 1.1, and the first closed top also on
`levels`, which reads the lane's release verdict; the ECO top's release run
again at `4741e14` fails on mutants alone. The only open item at every
level is the listed mutant survivors, so release 1.2 is not signed off at a
release.

| Level | First closed | After the kit update ECO |
|---|---|---|
| `ekf_lane` | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 29 checks with `frozen` (run at `76a7a9d`) |
| `ekf_tracker` | SIGNOFF OPEN: all pass but mutants | SIGNOFF OPEN: all 29 pass but mutants, `frozen` and `levels` among them (run at `178d615`) |

Release 1.1 is commit `6b77e95` (`runs/clock_gating.rst`) and release 1.0
commit `fad0246` (`runs/release.rst`); each builds from its commit.


**RTL freeze** is declared at commit `a638237`, the last change to the
design's logic, which the top's RTL comparison called for
(`runs/top_route.rst`). The ECO changed no RTL, release 1.1 added only
assertions, which synthesis ignores, and release 1.2 changed no RTL.
Release 1.3 adds the wrapper `ekf_tracker8` and the 49-cycle floor behind
the lane count (`b1c1eff`), which leaves the six-lane netlists
byte-identical. The preview changes the design's logic after that freeze,
and the short-block rule (`4987f65`) is the last change to it; the die-area
limits are now the outlines that the preview needs.

## Targets

Figures of the layouts with the short-block rule: flow and project-check
figures from the databases named in the status section
(`runs/clock_closure.rst`), sign-off figures from the whole runs named in
the status table. The figures of release 1.2's layouts are in
`runs/spares.rst` and those of release 1.3's derivative in
`runs/tracker8.rst`.

| Target | Limit | First closed | After the ECO | Run |
|---|---|---|---|---|
| Rotation followed | 0.2225 rad a block (5.1 Mrad/s) | 0.25 rad a block; lightning runs within 0.0102 rad from block 30 and 0.0036 rad at the end | same RTL | bench runs `lightning_a`, `lightning_b`, `recovery` |
| Issue at the later of the two terms | every previewed block | `short_before` at 6, 7 and 8 lanes pass | same RTL | bench runs `short_before*` |
| Clock at SS, lane | 909 ps | +14.7 ps setup, +11.1 ps hold (sign-off at `dee97bd`, same database) | +12.8 ps setup, +11.6 ps hold (sign-off at `33c3019`, all corners) | sign-off `slack` |
| Clock at SS, top | 909 ps | +5.5 ps setup, +12.1 ps hold at FF (flow) | +22.0 ps, +10.9 ps (flow); +13.0 ps, +11.5 ps by sign-off on the ECO database before the leaf evening | route and ECO stages, sign-off `slack` |
| Flat timing, both levels | 909 ps | +3.6 ps setup at SS, +11.4 ps hold at FF | +6.0 ps, +10.9 ps | `make checks`, `make checks-eco` |
| Block interval at full rate | at most 96 cycles | 96 | same RTL | bench run `workload` |
| Loop latency D + L | at most 32 cycles | 31 (D 7, L 24) at six lanes | same RTL | RTL assertions in every bench run |
| Lane insertion delay at SS | at most 200 ps | 190.5 to 192.8 ps | 192.9 to 195.2 ps | `make checks` |
| Skew inside a level | at most 40 ps | top 37.9 ps at SS, 38.5 ps at FF; lanes 10.2 ps, 16.5 ps | top 32.5 ps, 38.4 ps; lanes 11.0 ps, 17.2 ps | `make checks` |
| Skew across a lane boundary | at most 50 ps | 46.6 ps at SS, 36.1 ps at FF | 47.3 ps, 35.8 ps | `make checks` |
| Port registers at the mean arrival | within 30 ps | 15.5 ps at SS, 17.3 ps at FF | 15.7 ps, 19.1 ps | `make checks` |
| SLVT share per level | at most 25% | lane 6.9%, top 1.9% (routed) | lane 12.7%, top 12.5% | `make checks` |
| Banned cells after the kit update | none | | none | `make check-banned-lane check-banned-top` |
| Lane utilization | 54% | 53.9% (scan netlist) | outline kept | `make check-floorplan-lane` |
| Spare cell reach | 25 um from any point where logic may go | lane 22.8 um, top 21.9 um | spares kept | placement stage |
| Die area | lane 11,275 um2, top 125,080 um2 | 11,274 and 125,079 um2 | same | sign-off `goals` |
| Plain top channels | at most 12 um | 4.32 um | kept | `make check-floorplan-top` |
| Static IR drop, lane share | 0.75% | 0.64% (VDD, sign-off at `dee97bd`) | 0.65% (VDD) | sign-off `ir` |
| Static IR drop, top share | 2.25% | not run on this database | VDD 1.08%, VSS 2.05% (ECO database before the leaf evening, at the bump points of the previous outline) | sign-off `ir` |
| Static IR drop, both | 3% | not run | 2.70% (same caveat) | the two figures above |
| Clock gate assertions seen to fail on a forced gate | every one | 200 of 200, in 154 runs | same RTL | `make gate-faults` |
| Mutants, top's bench | 26 of 30, 14 of 20 control | top 25, 15; lane 27, 20 with the lane's bench | same | sign-off `mutants` (open at the top) |
| Cells, total | about 209,000 | 301,489 synthesized (six lanes of 37,004 and a top of 79,465); 346,682 routed (six of 41,237 and 99,260) | 360,308 (six of 43,516 and 99,212) | synthesis and `make checks` |
| SRAMs | 24 planned | 18 (six lanes) | 18 | |
| Power at the workload, both levels | none set | not run on this database | 205.8 mW (32.9 mW a lane alone) | sign-off `power` |

The lane count stays 6, chosen when the first synthesis counted 31,800
cells per lane and 55,600 of the top's own; the preview took them to 37,004
and 79,465. Symbol positions 6 and 7 of the bus are not used.

Figures on paths that touch an SRAM rest on the SRAM's typical-only view,
with 10% of derate either way, and are estimates. So are the power and drop
figures, which count each SRAM at 2.5 mW.

### Eight-lane derivative

Built again with the short-block rule from its first synthesis. Flow
figures from its route and clock balance stages, project-check figures
from `make checks-top8` on the same database (`runs/clock_closure.rst`).

| Target | Limit | `ekf_tracker8` | Run |
|---|---|---|---|
| Clock at SS | 909 ps | +5.9 ps setup, +10.2 ps hold at FF (flow, before the clock balance) | route stage |
| Flat timing with the eight lanes | 909 ps | +6.0 ps setup and +25.6 ps hold at SS, **-5.6 ps hold at FF** (open) | `make checks-top8` |
| Block interval at full rate | at most 96 cycles | 96 | bench run `workload_l8` |
| Loop latency D + L | at most 32 cycles | 32 (D 7, L 25) | RTL assertions in every bench run |
| Skew inside the top | at most 40 ps | **42.8 ps at SS** (open), 38.8 ps at FF | `make checks-top8` |
| Skew across a lane boundary | at most 50 ps | **63.8 ps at SS** (open), 25.8 ps at FF | `make checks-top8` |
| Port registers at the mean arrival | within 30 ps | 19.3 ps at SS, 17.5 ps at FF | `make checks-top8` |
| Die area | at most 189,403 um2 | **190,737 um2** (1,154.304 x 165.24 um, 6.99:1) (open) | floorplan stage |
| Mutants | 26 of 30, 14 of 20 control | 26, 17 | sign-off `mutants` (whole run at `dcab1a9`) |
| Cells of the top's own | plan about 61,000, ceiling twice | 86,139 synthesized | synthesis |
| SRAMs | 24 | 24 (eight lanes) | |

## Using the repository

The project needs the tools listed in `tools/README.rst` (synthesis, place
and route, simulation, equivalence), OpenROAD, KLayout with its Python
module, Verilator, Python 3 with NumPy, and the sign-off command `signoff`.
The sign-off command's verdict is the project's sign-off, and only
`SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, regenerated cases, bench, coverage and mutants at both levels and the derivative, the clock gate fault runs, lane synthesis and placement, floorplan check, equivalence, and early sign-off of the placed lane, the placed top and the placed derivative |
| `make signoff` | rebuilds both levels to GDS and through the kit update ECO and the derivative to GDS, runs the project's own checks on each database, signs off the lane and then the top, first closed and after the ECO, then the derivative, and checks the static drop budgets (`SIGNOFF_FLAGS=--record` records the figures, `SIGNOFF_FLAGS=--release` applies the release bars, `SIGNOFF_THREADS` sets the cores of each run) |
| `make gds-lane`, `make gds-top` | a level from synthesis through placement, clock tree and routing to GDS |
| `make bench`, `make gate-faults` | the bench runs in Verilator, and the clock gate fault runs, in which every gate assertion must fail |
| `make checks`, `make checks-eco` | flat timing, scan shift, four-state reset, and SLVT share on the routed databases, first closed or after the ECO |
| `make kit-update`, `make eco` | the kit update's copy of the kit under `build/kit/`, and the ECO of the lane and then the top |
| `make handoff` | the hand-off views of both levels, first closed and after the ECO, and of the derivative (`doc/integration.rst`) |
| `make bumps` | the bumps' feed points for the top's drop check, from the routed top |
| `make gds-top8`, `make checks-top8`, `make handoff-top8` | the eight-lane derivative from synthesis through placement, clock tree, routing and the clock balance stage to GDS; its project checks (also `check-floorplan-top8`, `check-bumps-top8`, `check-banned-top8`, `ir-budget-top8`); its hand-off views |
| `make mutant-replay` | the survivor replay: each mutant survivor's change on a copy of the RTL, compared port by port with the original (`runs/mutant_replay.rst`) |
| `python3 model/gen_cases.py`, `python3 model/gen_lane_cases.py` | regenerate the test cases in `tests/cases/` from the reference model |

The lane's sign-off counts a lane-level testbench (`tb/ekf_lane_tb.sv`) as
an extra bench beside the top's. It is the only bench that can drive the
derotator into saturation, because the top always sends a unit-norm
matrix. The sign-off command counts an extra bench for its mutation and
coverage checks but not at a release.

The documents are in `doc/`: `specification.rst` (with the floorplan, the
power grid and the kit update), `interface.rst`, `pipeline.rst`,
`integration.rst` and `design_review.rst`.
