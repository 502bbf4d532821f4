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

**Main: the lightning-rate preview, laid out at every level and not
signed off.** Each lane sums fourth-order moments of the raw symbols while
it writes a block, and the top solves from them the error of the previous
block's matrix; when the error is large the block issues with the
preview's matrix and the reset prior (specification, *Preview sums*,
*Preview* and *Tracking rate*; design review rows L1 and P1 to P8). The
runs `lightning_a` and `lightning_b` at six, seven and eight lanes and
`recovery` at six and eight now pass in every sign-off bench and in CI
(`runs/lightning.rst`). What a user sees at the ports changes: a previewed
block issues 45 cycles after its last symbol (46 with seven or eight
lanes), the floor of the acceptance rule is 68 cycles (69), and the
registers `PREVIEW_LIMIT` and `PREVIEW_COUNT` are new
(`doc/interface.rst`).

Every level was synthesized and laid out again on the 7:1 strip, the kit
update ECO was made again on the new lane and top, and the derivative was
built again from its first synthesis (`runs/preview.rst`). The lane grows
to 116.64 x 96.66 um at 54% and the top to 933.984 x 133.92 um, over the
die-area limits that the previous RTL's outline set; those rows stand in
`signoff/pending` until the limits are set again at the new RTL freeze.

The runs below are on the databases built at `dee97bd` (the later commits
change assertions and documents only; both netlists are unchanged):

| Step | Verdict |
|---|---|
| CI (`bash .ci/run`) on a clean clone of `4108d70`, empty HOME | 14 passed, 0 failed |
| Bench runs | all pass at six, seven and eight lanes (`make bench`, `make bench-lanes`, the sign-off benches) |
| `ekf_lane` | `SIGNOFF FAIL`: 26 passed; failed: `goals` (die area, now in `signoff/pending`); whole run with `--record` |
| `ekf_tracker` | `SIGNOFF FAIL`: 25 passed; failed: `goals` (die area, in `signoff/pending`) and `levels` (it reads the lane's report of the run above); open: mutants (25 of 30); whole run with `--record` |
| `ekf_lane_eco` | `SIGNOFF FAIL`: 26 passed; failed: `frozen` (24 pin registers that the ECO resized in place, which its `except` list did not name; with `*_q*DFF*` added, `--only frozen` passes); open: `goals` (die area); whole run with `--record` |
| `ekf_tracker_eco` | not run on the new databases |
| `ekf_tracker8` | not run on the new database |
| Project checks, first closed | scan flush, four-state reset, SLVT and floorplan pass; flat timing passes at FF and fails at SS on lane 5's insertion delay (200.4 ps against 200); drop 2.61% within 3% |
| Project checks after the ECO | scan flush, four-state reset, SLVT and banned cells pass; flat timing fails at SS on lane 5's insertion delay (203.2 ps) |
| Project checks of the derivative | scan flush (18 chains), four-state reset and SLVT pass; flat timing fails on skew and on hold at FF (targets table) |
| Hand-off views | `make handoff handoff-top8` builds every level's views |

No whole `make signoff` from an empty build folder has been run at this
commit, and the derivative has no sign-off run on its new database. The
rebuild at `1b6cc4d`, before the preview, is recorded in
`runs/rebuild.rst`.

Closed:

- The tracker follows a lightning-rate rotation: all eight lightning and
  recovery runs pass, with the largest residual from block 30 at 0.0102 rad
  and at most 0.0036 rad over each run's last 20 blocks.
- Every bench run passes at six, seven and eight lanes, in Verilator and in
  the simulator; CI runs the model tests, the regenerated cases, the
  function checks of all three designs, the clock gate fault runs (200 of
  200 gate assertions fail when their gates are forced), the lane's
  placement, floorplan check and equivalence, and early sign-off of every
  placed level.
- Every level routes with no violation, and the flow's own timing meets
  setup and hold at SS and FF at every level, after the ECO too
  (`runs/preview.rst`).
- The project's scan flush, four-state reset and SLVT checks pass on the
  first closed and ECO databases of both levels.
- The shift mode times the registers behind the clock gates at both levels
  (design review R11), and the ECO configurations' `frozen` tables hold the
  SRAMs and the lane instances.

Open:

- **Sign-off.** A whole `make signoff` from an empty build folder at the
  landed commit, with the derivative's sign-off run to its end, is the next
  step; it takes about five and a half hours.
- **Die areas** over the limits of the previous outline (above).
- **Lane insertion delay** at SS: lane 5 of the first closed top reaches
  200.4 ps against the plan's 200 ps (195.7 to 196.9 ps in the others),
  203.2 ps after the ECO. Three changes of the clock tree that shortened
  the lanes' clock wires took the top's skew past its 40 ps instead
  (`runs/preview.rst`).
- **Derivative clock.** Flat timing of the derivative fails the top's skew,
  the boundary skew at SS and hold at FF (figures in the targets table).
  The latest registers are the reduction stages' gated delay steps in the
  spine, which hold each lane's sums until the running sum passes
  (`runs/preview.rst`).
- **Mutants at the top** (`tool:` rows in `signoff/pending`). The top's
  bench catches 25 of 30 against the bar of 26 (control 15 of 20, bar 14).
  The check's own proofs of the survivors that are clock gates forced open
  and an SRAM address bit inverted alike at every access stop at their
  20 s limit before printing anything; `make gate-faults` stands in for
  the gates. No test reaches the other two (`runs/mutant_survivors.rst`).
  A retry with sign-off 1.6d at `afcde81`, on the previous RTL, gave the
  same verdicts with the proof logs empty again.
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
byte-identical. The preview changes the design's logic after that freeze;
the die-area limits that the previous outline set are to be set again at
the new RTL freeze, and stand in `signoff/pending` until then.

## Targets

Figures of the layouts with the preview (`runs/preview.rst`): sign-off figures
from the whole runs with `--record` named in the status table, flow and
project-check figures from the same databases. The figures of release 1.2's
layouts are in `runs/spares.rst` and those of release 1.3's derivative in
`runs/tracker8.rst`.

| Target | Limit | First closed | After the ECO | Run |
|---|---|---|---|---|
| Rotation followed | 0.2225 rad a block (5.1 Mrad/s) | 0.25 rad a block; lightning runs within 0.0102 rad from block 30 and 0.0036 rad at the end | same RTL | bench runs `lightning_a`, `lightning_b`, `recovery` |
| Clock at SS, lane | 909 ps | +14.7 ps setup, +11.1 ps hold (sign-off, all corners) | +12.8 ps, +11.6 ps | sign-off `slack` |
| Clock at SS, top | 909 ps | +10.1 ps setup, +12.1 ps hold (sign-off, all corners) | not run (flow: +5.2 ps, +11.2 ps) | sign-off `slack` |
| Flat timing, both levels | 909 ps | +5.7 ps setup at SS, +11.4 ps hold at FF | +5.2 ps, +11.2 ps | `make checks`, `make checks-eco` |
| Block interval at full rate | at most 96 cycles | 96 | same RTL | bench run `workload` |
| Loop latency D + L | at most 32 cycles | 31 (D 7, L 24) at six lanes | same RTL | RTL assertions in every bench run |
| Lane insertion delay at SS | at most 200 ps | 195.7 to **200.4 ps** (lane 5) | 198.2 to **203.2 ps** | `make checks` (open) |
| Skew inside a level | at most 40 ps | top 35.7 ps at SS, 28.1 ps at FF; lanes 10.2 ps, 16.5 ps | top 37.5 ps, 29.5 ps; lanes 11.0 ps | `make checks` |
| Skew across a lane boundary | at most 50 ps | 31.2 ps at SS, 46.9 ps at FF | 32.3 ps, 48.5 ps | `make checks` |
| Port registers at the mean arrival | within 30 ps | 14.1 ps at SS, 14.0 ps at FF | 15.3 ps, 14.5 ps | `make checks` |
| SLVT share per level | at most 25% | lane 6.9%, top 1.4% (routed) | lane 12.7%, top 7.0% | `make checks` |
| Banned cells after the kit update | none | | none | `make check-banned-lane check-banned-top` |
| Lane utilization | 54% | 53.9% (scan netlist); placed 56.6%, 56.3% without the spares | outline kept | `make check-floorplan-lane` |
| Spare cell reach | 25 um from any point where logic may go | lane 22.8 um, top 22.0 um | spares kept | placement stage |
| Die area | lane 9,800 um2, top 110,000 um2 | **11,274 and 125,079 um2** | same | sign-off `goals` (open) |
| Plain top channels | at most 12 um | 4.32 um | kept | `make check-floorplan-top` |
| Static IR drop, lane share | 0.75% | 0.64% (VDD) | 0.65% (VDD) | sign-off `ir` |
| Static IR drop, top share | 2.25% | VDD 1.04%, VSS 1.97% | not run | sign-off `ir` |
| Static IR drop, both | 3% | 2.61% | not run | `make ir-budget`, `make ir-budget-eco` |
| Clock gate assertions seen to fail on a forced gate | every one | 200 of 200, in 154 runs | same RTL | `make gate-faults` |
| Mutants, top's bench | 26 of 30, 14 of 20 control | top 25, 15; lane 27, 20 with the lane's bench (25, 18 without) | same | sign-off `mutants` (open at the top) |
| Cells, total | about 209,000 | 301,568 synthesized (six lanes of 37,004 and a top of 79,544); 345,020 routed (six of 41,237 and 97,598) | 358,226 (six of 43,516 and 97,130) | synthesis and `make checks` |
| SRAMs | 24 planned | 18 (six lanes) | 18 | |
| Power at the workload, both levels | none set | 198.2 mW (31.8 mW a lane alone) | not run | sign-off `power` |

The lane count stays 6, chosen when the first synthesis counted 31,800
cells per lane and 55,600 of the top's own; the preview took them to 37,004
and 79,544. Symbol positions 6 and 7 of the bus are not used.

Figures on paths that touch an SRAM rest on the SRAM's typical-only view,
with 10% of derate either way, and are estimates. So are the power and drop
figures, which count each SRAM at 2.5 mW.

### Eight-lane derivative

Built again with the preview from its first synthesis; no sign-off run on
this database. Flow figures from its route and clock balance stages,
project-check figures from `make checks-top8` on the same database
(`runs/preview.rst`).

| Target | Limit | `ekf_tracker8` | Run |
|---|---|---|---|
| Clock at SS | 909 ps | +1.3 ps setup, +10.5 ps hold at FF (flow, before the clock balance) | route stage |
| Flat timing with the eight lanes | 909 ps | +6.0 ps setup and +28.5 ps hold at SS, **-5.0 ps hold at FF** (open) | `make checks-top8` |
| Block interval at full rate | at most 96 cycles | 96 | bench run `workload_l8` |
| Loop latency D + L | at most 32 cycles | 32 (D 7, L 25) | RTL assertions in every bench run |
| Skew inside the top | at most 40 ps | **58.5 ps at SS, 62.7 ps at FF** (open) | `make checks-top8` |
| Skew across a lane boundary | at most 50 ps | **70.4 ps at SS** (open), 35.6 ps at FF | `make checks-top8` |
| Port registers at the mean arrival | within 30 ps | 28.9 ps at SS, 22.3 ps at FF | `make checks-top8` |
| Die area | at most 175,000 um2 | **189,402 um2** (1,149.984 x 164.7 um, 6.98:1) | `runs/preview.rst` (open) |
| Mutants | 26 of 30, 14 of 20 control | 26, 16 | sign-off `mutants` (function run) |
| Cells of the top's own | plan about 61,000, ceiling twice | 85,479 synthesized | synthesis |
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
