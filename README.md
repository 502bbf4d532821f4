# Ambanja-EKF

Ambanja-EKF is the polarization tracker of a 1.6T coherent DSP. It follows
the 2x2 MIMO equalizer, derotates each dual-polarization symbol by the
current Jones matrix, slices it to 64-QAM, and accumulates the
information-form contributions of a three-angle extended Kalman filter.
Once per block of 64 symbols it solves the 3x3 update with process noise,
rotates the Jones matrix by the increment and sends a 160-bit state word to
the derotator. It is implemented in ASAP7 for 1.1 GHz at SS (0.63 V,
100 C) as a top, `ekf_tracker`, and six copies of a hardened lane
partition, `ekf_lane`, each with three 64x64 SRAMs. The derivative
`ekf_tracker8` is the same tracker with eight lanes and 24 SRAMs, a second
top level that uses every symbol of the bus, built on the updated kit with
the lane after its kit update ECO.

![Routed top after the kit update ECO](runs/top_eco_route.png)

## Status

**Main after release 1.3.** The RTL, the constraints and the ECO
configurations changed since release 1.3 in three ways, none of which changes a cell: both synthesized six-lane
netlists are byte-identical to release 1.1's, and every database that the
run below built is byte-identical to the working build's.

- The sign-off mode `shift` holds the scan flops' `SE` pins at 1 and leaves
  `scan_en` free, so that every clock gate passes the scan clock and the
  registers behind the gates are timed in shift (before, none of the 55 at
  the top nor of the 6 in the lane was). The hand-off `LEVEL_shift.sdc`
  files hold the same pins (`runs/rebuild.rst`).
- The loop-latency assertions also wait for `ready`, so that a legal reset
  inside a block's loop no longer fires them; the new bench run
  `reset_in_loop` failed before at six, seven and eight lanes and passes
  now.
- The ECO configurations' `frozen` tables hold the three SRAMs of the lane
  and the six lane instances of the top, which their `except` lists had
  matched. A copy of the ECO lane with its buffer SRAM moved, and of the
  ECO top with a lane moved, now fails `frozen`.

**The design does not follow a rotation at the rate reported for lightning
on aerial fiber** (0.2225 rad of Jones rotation per block, 5.1 Mrad/s in
Stokes space). The bench runs `lightning_a` and `lightning_b` fail at six,
seven and eight lanes: the residual reaches 0.82 to 0.89 rad and rests
about 0.30 rad from the nearest symmetry at the end (`runs/lightning.rst`).
They are listed misses, which CI holds, and design review row L1 is open
with the proposed change, a blind preview of each block before it issues,
which reopens the lane sequencing and the floorplan.

`make -j3 signoff SIGNOFF_THREADS=12` on a clone of `1b6cc4d` with an empty
build folder rebuilt every level from synthesis to GDS, the kit update,
both ECOs and the derivative included, in 55 minutes, and then ran the
project's checks and each level's sign-off (`runs/rebuild.rst`). Every
figure is the one in the targets table below:

| Step | Verdict at `1b6cc4d` (empty build folder) |
|---|---|
| Project checks, first closed | all pass: flat timing at SS and FF in both modes, scan flush, four-state reset, SLVT, floorplan, bumps |
| `ekf_lane` | `SIGNOFF FAIL`: 28 passed; failed: `record` |
| `ekf_tracker` | `SIGNOFF FAIL`: 27 passed; failed: `levels`, `record`; open: mutants (25 of 30) |
| Drop budget, first closed | 1.65% within 3% |
| Project checks after the ECO | all pass, no banned cell at either level |
| `ekf_lane_eco` | `SIGNOFF FAIL`: 29 passed, `frozen` with the narrowed list among them; failed: `record` |
| `ekf_tracker_eco` | `SIGNOFF FAIL`: 28 passed, `frozen` among them; failed: `levels`, `record`; open: mutants (25 of 30) |
| Drop budget after the ECO | 1.69% within 3% |
| Project checks of the derivative | floorplan, bumps and banned cells pass; `checks-top8` failed because its scan flush started before the netlist it reads was written under `make -j3`; with that order fixed (`fbd3e9d`) `make -j3 checks-top8` passes on the same databases |
| `ekf_tracker8` | not finished when this session had to land: it started at 18:58 UTC, and by 20:45 26 checks had passed and none had failed; `routing`, `levels`, `goals`, `faults` and `record` had not reported. Its `levels` reads the ECO lane's report of this run, which failed `record` |

Each six-lane level failed `record` because the shift constraints now count two
case analyses where the recorded figures count one; runs with `--record`
renewed those rows of `runs/signoff.csv`, and every other recorded figure
agreed within 2%. The tops' `levels` fail because they read their lanes'
reports of the same run. No whole run with the renewed rows has been made.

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
its figures in `runs/signoff.csv`. Every figure in the targets table below
is met at both levels. `signoff run --release` of all four at `76a7a9d`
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

Closed:

- Every level, the ECOs and the derivative build from an empty build folder
  with `make signoff` (`1b6cc4d`), each database byte-identical to the
  working build's, and every project check of the first closed and ECO
  databases passes in that run (`runs/rebuild.rst`).
- The shift mode times the registers behind the clock gates at both levels,
  in sign-off and in the hand-off `LEVEL_shift.sdc` (design review R11).
- The ECO configurations' `frozen` tables hold the SRAMs and the lane
  instances, and pass on the ECO databases.
- The eight-lane derivative `ekf_tracker8` signs off: **SIGNOFF PASS**, 29
  checks, in its whole run at `d3a8303`, with every project check passing
  on the same database and every derivative target in the table below met
  (`runs/tracker8.rst`). `make signoff` on a clone of `2158cfc`, with the
  build cache reused, took every level and the derivative through the
  project's checks (all pass) and sign-off at the release bars. Its hand-off views build with `make
  handoff-top8`.
- Both levels are laid out and routed on an outline that fills the 7:1
  strip: the lane is 112.32 x 86.94 um (9,765 um2) and the top 869.184 x
  124.2 um (107,953 um2) (`runs/outline.rst`).
- Both levels carry fixed groups of spare cells: 23 groups (322 cells) in
  each lane and 98 (1,372 cells) at the top, with every point where logic
  may go within 25 um of a group (specification, *Spare cells*). The
  kit update ECO keeps every spare's master and place, which the ECO
  configurations' `frozen` table checks. The metal-only fix procedure is in
  `doc/integration.rst`; no such fix has been made.
- The kit update (`scripts/kit_update.py`) bans 132 cells and raises the
  wire capacitance. The ECO (`flow/eco.tcl`, `make eco`) leaves no banned
  instance at either level, and keeps ports, pins, pin order and outline
  (`runs/eco.rst`).
- Every project check passes on both the first closed and the ECO
  databases: flat timing at SS and FF in both modes, scan flush through all
  chains, the four-state reset, SLVT share, floorplan and spares, bumps,
  banned cells and the drop budget (`runs/spares.rst`).
- Every clock gate is tabulated in `doc/specification.rst` (section *Clock
  gating*) and checked by assertions in every bench run. `make
  gate-faults` forces each gate's enable open or shut and sees each of the
  133 assertions fail.
- The hand-off views of both levels, first closed and after the ECO, build
  with `make handoff` (`doc/integration.rst`).

Open:

- **Mutants at the top** (`tool:` rows in `signoff/pending`). The top's
  bench catches 25 of 30 against the bar of 26 (control 17 of 20, bar 14).
  The check's own proofs of all five survivors stop at their 20 s limit
  before printing anything, so it can neither replace the two clock gates
  forced open, whose extra loads nothing uses, nor set aside the SRAM
  address bit that is inverted alike at every access. The clock gate
  assertions and `make gate-faults` stand in for the gate survivors. No
  test reaches the other two, a 2^32 saturation and a variance of 2^30
  (`runs/mutant_survivors.rst`).
- **Release bars.** `signoff run --release` at `76a7a9d` fails at both
  levels on mutants, first closed and after the ECO, as at release 1.1; the
  first closed top also fails `levels` (the lane's release verdict). The
  ECO top's release run at `4741e14`, after its rows in `runs/signoff.csv`
  were recorded, fails on mutants alone (30 checks pass). The release runs
  of all four in `make signoff` at `2158cfc` fail the same way: mutants at
  every level, and `levels` at both tops, which read their lanes' release
  reports (`runs/tracker8.rst`). At a release the lane counts only the
  top's bench, which catches 25 of 30 in the lane; the lane-level bench, an
  extra bench, brings it to 27. The lane's survivors by the top's bench
  need a one-cycle reset, a memory clock seen only in reset or a matrix of
  more than unit norm, none of which the specification lets a test give
  (`runs/mutant_survivors.rst`).
- **Eight-lane derivative.** Its whole run at `d3a8303` gives SIGNOFF PASS.
  Its release run in `make signoff` at `2158cfc` fails `levels` alone,
  on the lane ECO's release report (*Release bars* above); a release run
  that reads the lane ECO's whole-run report was not made. The survivors 6, 7, 15 and 18 and control 92 and 95 are within
  the bars; the survivor replay fails on 7, 18 and 92 for the reasons in
  `runs/mutant_replay.rst`.
- **Record after the shift constraints.** The whole runs of the four
  six-lane levels in the rebuild at `1b6cc4d` fail `record` on the exception count alone, and
  the tops `levels` on their lanes' reports of the same run; the rows are
  renewed in `runs/signoff.csv`, and no whole run with them has been made
  (`runs/rebuild.rst`). No RTL, bench, constraint or flow file has changed
  since `1b6cc4d`.
- **Derivative in the rebuild.** Its whole sign-off in the rebuild at
  `1b6cc4d` had not finished when this session landed (`runs/rebuild.rst`),
  so the derivative has been built from an empty build folder, and its
  project checks pass on that database, but it has no sign-off verdict from
  that run. Its last whole run with a verdict is `d3a8303`'s.
- **Lightning-rate rotation** (design review row L1, `runs/lightning.rst`).
  The specified loop does not follow 0.2225 rad per block and rests on a
  false lock after it. The bench runs fail and are held as listed misses;
  the specification's statement of the rate followed comes with the change
  of the architecture that row L1 proposes.
- The sign-off command's mutant runner once failed to start a bench
  (`Text file busy`) in a CI run on a loaded machine, and passed on the
  rerun.

**RTL freeze** is declared at commit `a638237`, the last change to the
design's logic, which the top's RTL comparison called for
(`runs/top_route.rst`). The ECO changed no RTL, release 1.1 added only
assertions, which synthesis ignores, and release 1.2 changed no RTL.
Release 1.3 adds the wrapper `ekf_tracker8` and the 49-cycle floor behind
the lane count (`b1c1eff`), which leaves the six-lane netlists
byte-identical.

## Targets

Sign-off figures from `make signoff` at commit `50734c5` (`runs/spares.rst`),
the ECO lane's from its run at `76a7a9d` and the ECO top's from its run at
`178d615`; project-check figures from the same layouts. Release 1.1's figures are in
`runs/clock_gating.rst`. The rebuild from an empty build folder at
`1b6cc4d` gives the same sign-off and flat-timing figures on byte-identical
databases (`runs/rebuild.rst`).

| Target | Limit | First closed | After the ECO | Run |
|---|---|---|---|---|
| Clock at SS, lane | 909 ps | +23.4 ps setup, +10.7 ps hold (sign-off, all corners) | +13.9 ps, +11.5 ps | sign-off `slack` |
| Clock at SS, top | 909 ps | +17.3 ps setup, +12.4 ps hold (sign-off, all corners) | +41.6 ps, +10.0 ps (run at `178d615`) | sign-off `slack` |
| Flat timing, both levels | 909 ps | +8.0 ps setup at SS, +10.7 ps hold at FF | +10.2 ps, +10.9 ps | `make flat-timing`, `make checks-eco` |
| New wire capacitance on the closed layouts | trial | lane -2.6 ps, top -3.8 ps of setup (release 1.0's layouts) | | `runs/kit_margins.rst` |
| Block interval at full rate | at most 96 cycles | 96 | same RTL | bench run `workload` |
| Loop latency D + L | at most 32 cycles | 31 (D 7, L 24) at six lanes | same RTL | RTL assertions in every bench run |
| Lane insertion delay at SS | at most 200 ps | 186.7 to 191.4 ps in the six lanes (flat) | 188.7 to 193.5 ps | `make flat-timing` |
| Skew inside a level | at most 40 ps | top 34.2 ps at SS, 37.1 ps at FF; lanes 12.3 ps | top 34.9 ps, 37.2 ps; lanes 11.8 ps | `make flat-timing` |
| Skew across a lane boundary | at most 50 ps | 39.2 ps at SS, 34.7 ps at FF | 40.8 ps, 36.7 ps | `make flat-timing` |
| Port registers at the mean arrival | within 30 ps | 11.0 ps at SS, 17.2 ps at FF | 12.4 ps, 18.3 ps | `make flat-timing` |
| SLVT share per level | at most 25% | lane 5.7%, top 1.9% (routed) | lane 13.0%, top 12.5% | `make slvt-lane slvt-top` |
| Banned cells after the kit update | none | lane 1,808, top 1,232 | none | `make check-banned-lane check-banned-top` |
| Lane utilization | 54% | 53.7% (scan netlist, the design's cells); placed 56.6%, 56.9% with the spares | outline kept | `make check-floorplan-lane` |
| Spare cell reach | 25 um from any point where logic may go | lane 23.5 um, top 22.3 um | spares kept, `frozen` | placement stage |
| Die area | lane 9,800 um2, top 110,000 um2 | 9,765 and 107,953 um2 | same, held by `frozen` | sign-off `goals` |
| Plain top channels | at most 12 um | 4.32 um | kept | `make check-floorplan-top` |
| Static IR drop, lane share | 0.75% | 0.47% (VSS) | 0.47% (VSS) | sign-off `ir` |
| Static IR drop, top share | 2.25% | VDD 1.15%, VSS 1.18% (bumps at 50 um) | VDD 1.19%, VSS 1.22% | sign-off `ir` |
| Static IR drop, both | 3% | 1.65% | 1.69% | `make ir-budget`, `make ir-budget-eco` |
| Clock gate assertions seen to fail on a forced gate | every one | 133 of 133, in 101 runs | same RTL | `make gate-faults` |
| Mutants, top's bench | 26 of 30, 14 of 20 control | top 25, 17; lane 25, 18 (27, 20 with the lane bench) | same | sign-off `mutants` (open) |
| Cells, total | about 209,000 | 246,000 synthesized (six lanes of 31,799 and a top of 55,554); 280,700 placed (six of 35,712 and 66,381), spares included | 295,600 (six of 38,052 and 67,265) | sign-off `size`, `runs/spares.rst` |
| SRAMs | 24 planned | 18 (six lanes) | 18 | `runs/synthesis_first.rst` |
| Power at the workload, both levels | none set | 189.0 mW, 184.0 mW of it in the six lanes | 195.9 mW, 190.5 mW in the lanes | sign-off `power` |

The lane count is 6 because the first synthesis counted 31,800 cells per
lane and 55,600 of the top's own, and six lanes come nearest the planned
total. Symbol positions 6 and 7 of the bus are not used.

Figures on paths that touch an SRAM rest on the SRAM's typical-only view,
with 10% of derate either way, and are estimates. So are the power and drop
figures, which count each SRAM at 2.5 mW.

### Eight-lane derivative

Sign-off figures from the whole run of `ekf_tracker8` at commit `d3a8303`;
project-check figures from `make checks-top8` and the other `*-top8`
targets on the same database (`runs/tracker8.rst`).

| Target | Limit | `ekf_tracker8` | Run |
|---|---|---|---|
| Clock at SS | 909 ps | +7.4 ps setup, +6.9 ps hold (sign-off, all corners) | sign-off `slack` |
| Slew at every pin | Liberty and SDC limits | none over (0.336 ns against 0.32 ns at `c43b513`, before the slew split) | sign-off `electrical` |
| Flat timing with the eight lanes | 909 ps | +10.2 ps setup at SS, +17.9 ps hold at SS, +10.1 ps at FF, both modes | `make checks-top8` |
| Block interval at full rate | at most 96 cycles | 96 | bench run `workload_l8` |
| Loop latency D + L | at most 32 cycles | 32 (D 7, L 25) | RTL assertions in every bench run |
| Lane insertion delay at SS | at most 200 ps | 188.7 to 189.5 ps (flat) | `make checks-top8` |
| Skew inside the top | at most 40 ps | 35.6 ps at SS, 34.4 ps at FF | `make checks-top8` |
| Skew across a lane boundary | at most 50 ps | 35.1 ps at SS, 31.8 ps at FF | `make checks-top8` |
| Port registers at the mean arrival | within 30 ps | 18.4 ps at SS, 13.3 ps at FF (mean 648.8 and 409.0 ps) | `make checks-top8` |
| SLVT share | at most 25% | 4.7% synthesized, 1.1% routed | `make checks-top8` |
| Banned cells of the kit update | none | none | `make check-banned-top8` |
| Die area | at most 175,000 um2 | 164,436 um2 (1,072.224 x 153.36 um, 6.99:1) | sign-off `goals`, `make check-floorplan-top8` |
| Plain top channels | at most 12 um | 4.32 um, ten | `make check-floorplan-top8` |
| Spare cell reach | 25 um | 22.1 um, 177 groups | placement stage |
| Static IR drop, top share | 2.25% | VDD 1.20%, VSS 1.19% (bumps at 50 um) | sign-off `ir` |
| Static IR drop, both | 3% | 1.68% (lane 0.47% + top 1.20%) | `make ir-budget-top8` |
| Scan chains | 18, all shifting | 18 pass | `make checks-top8` |
| Mutants | 26 of 30, 14 of 20 control | 26, 18 | sign-off `mutants` |
| Cells of the top's own | plan about 61,000, ceiling twice | 61,866 synthesized, 82,354 routed with the lanes as blocks | `runs/tracker8.rst` |
| SRAMs | 24 | 24 (eight lanes) | |
| Power at the workload | none set | 260.6 mW, 254.0 mW of it in the eight lanes | sign-off `power` |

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
