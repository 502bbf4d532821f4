# Ambanja-EKF

Ambanja-EKF is the polarization tracker of a 1.6T coherent DSP. It follows
the 2x2 MIMO equalizer, derotates each dual-polarization symbol by the
current Jones matrix, slices it to 64-QAM, and accumulates the
information-form contributions of a three-angle extended Kalman filter.
Once per block of 64 symbols it solves the 3x3 update with process noise,
rotates the Jones matrix by the increment and sends a 160-bit state word to
the derotator. It is implemented in ASAP7 for 1.1 GHz at SS (0.63 V,
100 C) as a top, `ekf_tracker`, and six copies of a hardened lane
partition, `ekf_lane`, each with three 64x64 SRAMs.

![Routed top after the kit update ECO](runs/top_eco_route.png)

## Status

**Release 1.1 is commit `6b77e95`.** It adds a table of every clock gate to
the specification and 133 assertions that check it in every bench run
(`runs/clock_gating.rst`). The design's logic is unchanged: both
synthesized netlists are byte-identical to release 1.0's, so the routed and
ECO databases of release 1.0 stand. `make signoff` at `c2e39f4`, whose
design files equal the release's, signed off all four databases with every
project check and no failed step, with the same figures as release 1.0.
`signoff run --release` of all four at `6b77e95` fails on mutants alone
(and the first closed top on `levels`, which reads the lane's release
verdict), so release 1.1 is not signed off at a release.

| Level | First closed | After the kit update ECO |
|---|---|---|
| `ekf_lane` | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 29 checks with `frozen` |
| `ekf_tracker` | SIGNOFF OPEN: all pass but mutants | SIGNOFF OPEN: all pass but mutants |

Release 1.0 is commit `fad0246` (`runs/release.rst`).

Closed:

- Both levels are laid out and routed on an outline that fills the 7:1
  strip: the lane is 112.32 x 86.94 um (9,765 um2) and the top 869.184 x
  124.2 um (107,953 um2) (`runs/outline.rst`).
- The kit update (`scripts/kit_update.py`) bans 132 cells and raises the
  wire capacitance. The ECO (`flow/eco.tcl`, `make eco`) leaves no banned
  instance at either level, and keeps ports, pins, pin order and outline
  (`runs/eco.rst`).
- Every project check passes on both the first closed and the ECO
  databases: flat timing at SS and FF in both modes, scan flush through all
  chains, the four-state reset, SLVT share, floorplan, bumps, banned cells
  and the drop budget (`runs/checks.rst`, `runs/eco.rst`).
- Every clock gate is tabulated in `doc/specification.rst` (section *Clock
  gating*) and checked by assertions in every bench run. `make
  gate-faults` forces each gate's enable open or shut and sees each of the
  133 assertions fail.
- The hand-off views of both levels, first closed and after the ECO, build
  with `make handoff` (`doc/integration.rst`).

Open:

- **Mutants at the top.** The top's bench catches 25 of 30 against the bar
  of 26 (control 17 of 20, bar 14), in both of the top's runs. The five
  survivors change nothing that an input can reach: two clock gates forced
  open whose registers are read only after their valid, a memory address
  bit inverted alike at every read and write, a 2^32 saturation compare and
  a variance bit that no error reaches. Each is listed with its reason in
  `signoff/pending`. The new gate assertions fail on both gate survivors
  in RTL bench runs, but the sign-off's mutant runs simulate a flattened
  copy of the RTL with the assertions left out, so the count does not move
  (`runs/clock_gating.rst`).
- **Release bars.** `signoff run --release` fails at both levels on
  mutants, first closed and after the ECO, the only check that fails there
  apart from the first closed top's `levels`, which follows from the lane's
  release verdict (`runs/clock_gating.rst`). At a
  release the lane counts only the top's bench, which catches 25 of 30 in
  the lane; the lane-level bench, an extra bench, brings it to 27. The
  lane's survivors by the top's bench are a reset guard on the result load,
  two memory clock gates, and the derotator's saturation, which needs a
  matrix of more than unit norm that the top never sends
  (`runs/signoff.rst`).
- Neither level has spare cells for a metal-only fix (design review G2).
- The sign-off command's mutant runner once failed to start a bench
  (`Text file busy`) in a CI run on a loaded machine, and passed on the
  rerun.

**RTL freeze** is declared at commit `a638237`, the last change to the
design's logic, which the top's RTL comparison called for
(`runs/top_route.rst`). The ECO changed no RTL, and release 1.1 added only
assertions, which synthesis ignores.

## Targets

Sign-off and project-check figures from the release run at commit
`fad0246` (`runs/release.rst`), which repeated the figures first recorded
at `844543f` (`runs/signoff.rst`, `runs/checks.rst`) and for the ECO
(`runs/eco.rst`). `make signoff` at `c2e39f4` repeated them on the same
databases (`runs/clock_gating.rst`).

| Target | Limit | First closed | After the ECO | Run |
|---|---|---|---|---|
| Clock at SS, lane | 909 ps | +26.0 ps setup, +10.8 ps hold (sign-off, all corners) | +18.0 ps, +10.4 ps | sign-off `slack` |
| Clock at SS, top | 909 ps | +19.0 ps setup, +9.7 ps hold (sign-off, all corners) | +27.5 ps, +11.1 ps | sign-off `slack` |
| Flat timing, both levels | 909 ps | +14.3 ps setup at SS, +10.9 ps hold at FF | +12.1 ps, +11.0 ps | `make flat-timing`, `make checks-eco` |
| New wire capacitance on the closed layouts | trial | lane -2.6 ps, top -3.8 ps of setup | | `runs/kit_margins.rst` |
| Block interval at full rate | at most 96 cycles | 96 | same RTL | bench run `workload` |
| Loop latency D + L | at most 32 cycles | 31 (D 7, L 24) at six lanes | same RTL | RTL assertions in every bench run |
| Lane insertion delay at SS | at most 200 ps | 183.3 to 188.4 ps in the six lanes (flat) | 185.4 to 190.7 ps | `make flat-timing` |
| Skew inside a level | at most 40 ps | top 31.8 ps at SS, 24.7 ps at FF; lanes 11.9 ps | top 33.6 ps, 26.6 ps; lanes 11.8 ps | `make flat-timing` |
| Skew across a lane boundary | at most 50 ps | 30.3 ps at SS | 31.3 ps | `make flat-timing` |
| Port registers at the mean arrival | within 30 ps | 11.0 ps at SS, 14.4 ps at FF | 12.2 ps, 15.4 ps | `make flat-timing` |
| SLVT share per level | at most 25% | lane 6.4%, top 1.5% (routed) | lane 14.1%, top 7.8% | `make slvt-lane slvt-top` |
| Banned cells after the kit update | none | lane 2,000, top 1,077 | none | `make check-banned-lane check-banned-top` |
| Lane utilization | 54% | 53.7% (placed scan netlist) | outline kept | `make check-floorplan-lane` |
| Die area | lane 9,800 um2, top 110,000 um2 | 9,765 and 107,953 um2 | same, held by `frozen` | sign-off `goals` |
| Plain top channels | at most 12 um | 4.32 um | kept | `make check-floorplan-top` |
| Static IR drop, lane share | 0.75% | 0.55% (VDD) | 0.51% (VSS) | sign-off `ir` |
| Static IR drop, top share | 2.25% | VDD 1.15%, VSS 1.17% (bumps at 50 um) | VDD 1.19%, VSS 1.22% | sign-off `ir` |
| Static IR drop, both | 3% | 1.73% | 1.72% | `make ir-budget`, `make ir-budget-eco` |
| Clock gate assertions seen to fail on a forced gate | every one | 133 of 133, in 101 runs | same RTL | `make gate-faults` |
| Mutants, top's bench | 26 of 30, 14 of 20 control | top 25, 17; lane 25, 18 (27, 20 with the lane bench) | same | sign-off `mutants` (open) |
| Cells, total | about 209,000 | 246,000 synthesized (six lanes of 31,799 and a top of 55,554); 276,500 placed (six of 35,251 and 64,965) | 292,300 (six of 37,790 and 65,582) | `runs/synthesis_first.rst`, `runs/eco.rst` |
| SRAMs | 24 planned | 18 (six lanes) | 18 | `runs/synthesis_first.rst` |
| Power at the workload, both levels | none set | 188.6 mW, 183.5 mW of it in the six lanes | 195.5 mW, 190.2 mW in the lanes | sign-off `power` |

The lane count is 6 because the first synthesis counted 31,800 cells per
lane and 55,600 of the top's own, and six lanes come nearest the planned
total. Symbol positions 6 and 7 of the bus are not used.

Figures on paths that touch an SRAM rest on the SRAM's typical-only view,
with 10% of derate either way, and are estimates. So are the power and drop
figures, which count each SRAM at 2.5 mW.

## Using the repository

The project needs the tools listed in `tools/README.rst` (synthesis, place
and route, simulation, equivalence), OpenROAD, KLayout with its Python
module, Verilator, Python 3 with NumPy, and the sign-off command `signoff`.
The sign-off command's verdict is the project's sign-off, and only
`SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, regenerated cases, bench, coverage and mutants at both levels, the clock gate fault runs, lane synthesis and placement, floorplan check, equivalence, and early sign-off of the placed lane and the placed top |
| `make signoff` | rebuilds both levels to GDS and through the kit update ECO, runs the project's own checks on both pairs of databases, signs off the lane and then the top, first closed and after the ECO, and checks the static drop budgets (`SIGNOFF_FLAGS=--record` records the figures) |
| `make gds-lane`, `make gds-top` | a level from synthesis through placement, clock tree and routing to GDS |
| `make bench`, `make gate-faults` | the bench runs in Verilator, and the clock gate fault runs, in which every gate assertion must fail |
| `make checks`, `make checks-eco` | flat timing, scan shift, four-state reset, and SLVT share on the routed databases, first closed or after the ECO |
| `make kit-update`, `make eco` | the kit update's copy of the kit under `build/kit/`, and the ECO of the lane and then the top |
| `make handoff` | the hand-off views of both levels, first closed and after the ECO (`doc/integration.rst`) |
| `make bumps` | the bumps' feed points for the top's drop check, from the routed top |
| `python3 model/gen_cases.py`, `python3 model/gen_lane_cases.py` | regenerate the test cases in `tests/cases/` from the reference model |

The lane's sign-off counts a lane-level testbench (`tb/ekf_lane_tb.sv`) as
an extra bench beside the top's. It is the only bench that can drive the
derotator into saturation, because the top always sends a unit-norm
matrix. The sign-off command counts an extra bench for its mutation and
coverage checks but not at a release.

The documents are in `doc/`: `specification.rst` (with the floorplan, the
power grid and the kit update), `interface.rst`, `pipeline.rst`,
`integration.rst` and `design_review.rst`.
