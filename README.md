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

![Routed top](runs/top_route.png)

## Status

**Not signed off, no release yet.** The figures below come from commit
`844543f`, whose layouts were rebuilt from synthesis with the lane's outline
derived from the strip (`runs/outline.rst`) and given to the sign-off
command in full, lane first (`runs/signoff.rst`):

- `ekf_lane`: **SIGNOFF PASS**, 28 checks passed.
- `ekf_tracker`: SIGNOFF OPEN. Every check passes but mutants, which catch
  25 of 30 against 26 and are listed in `signoff/pending` with the reason
  for each survivor.

Closed:

- The outline follows the strip. The lane is 112.32 x 86.94 um (9,765 um2,
  goal at most 9,800) and the top 869.184 x 124.2 um (107,953 um2, goal at
  most 110,000), against 9,733 and 129,624 um2 before.
- Static drop: the top's grid was rebuilt with dense M7, M8 and M9 straps,
  and the top's drop fell from 4.03% to 1.17%, 1.73% with the lane's.
- Repair cells at the top: 64,971 routed cells against 89,036 before, with
  1,628 hold cells against 6,221 (`runs/outline.rst`).
- The size ceilings follow the corrected limits, and both levels pass.
- The project's own checks pass on both routed databases (`runs/checks.rst`).

Open:

- Mutants at a release. The top's bench catches 25 of 30 at both levels,
  and the lane reaches its bar (27 of 30) only with its extra bench, which
  the sign-off does not count at a release. Each survivor is listed in
  `signoff/pending` (top) or `runs/signoff.rst` (lane) with the reason no
  input reaches it. `signoff run --release` would fail at both levels.
- The kit update ECO. The kit update (`scripts/kit_update.py`), the
  banned-instance count, the ECO stage (`flow/eco.tcl`) and the ECO
  sign-off configurations are in place, and `make eco` builds both ECO
  databases with no banned instance (`runs/eco.rst`). The lane's ECO
  database is **SIGNOFF PASS** (29 checks, setup +18.0 ps, hold +10.4 ps,
  at commit `e204709`). The top's ECO sign-off, and flat timing, scan shift
  and the drop budget of the ECO databases, have not run yet.
- Release 1.0 is not marked.
- The CI's function group of the top failed once on this machine under
  load, when the sign-off command's mutant runner could not start a bench
  script (`Text file busy`). The same step passed in the previous CI runs.

**RTL freeze** is declared at commit `a638237`, the last RTL change, which
the top's RTL comparison called for (`runs/top_route.rst`). From here on an
RTL change is an ECO.

## Targets

First closed at commit `844543f`. The ECO column gives the ECO stage's own
figures (`runs/eco.rst`); the ECO sign-off has not run.

| Target | Limit | First closed | After the ECO | Run |
|---|---|---|---|---|
| Clock at SS, lane | 909 ps | +26.0 ps setup, +10.8 ps hold (sign-off, all corners) | +12.0 ps, +11.0 ps (stage) | `runs/signoff.rst`, `runs/eco.rst` |
| Clock at SS, top | 909 ps | +19.0 ps setup, +9.7 ps hold (sign-off, all corners) | +20.9 ps, +11.0 ps (stage) | `runs/signoff.rst`, `runs/eco.rst` |
| Flat timing, both levels | 909 ps | +14.3 ps setup at SS, +10.9 ps hold at FF | not run | `make flat-timing`, `runs/checks.rst` |
| New wire capacitance on the closed layouts | trial | lane -2.6 ps, top -3.8 ps of setup | | `runs/kit_margins.rst` |
| Block interval at full rate | at most 96 cycles | 96 | same RTL | bench run `workload` |
| Loop latency D + L | at most 32 cycles | 31 (D 7, L 24) at six lanes | same RTL | RTL assertions in every bench run |
| Lane insertion delay at SS | at most 200 ps | 183 to 188 ps in the six lanes (flat) | not run | `make flat-timing` |
| Skew inside a level | at most 40 ps | top 31.8 ps at SS, 24.7 ps at FF; lanes 11.9 ps | not run | `make flat-timing` |
| Skew across a lane boundary | at most 50 ps | 30.3 ps at SS | not run | `make flat-timing` |
| Port registers at the mean arrival | within 30 ps | 11.0 ps at SS, 14.4 ps at FF | not run | `make flat-timing` |
| SLVT share per level | at most 25% | lane 6.4%, top 1.5% (routed) | lane 14.1%, top 7.8% (stage) | `make slvt-lane slvt-top` |
| Banned cells after the kit update | none | lane 2,000, top 1,077 | none | `make check-banned-lane check-banned-top` |
| Lane utilization | 54% | 53.7% (placed scan netlist) | outline kept | `make check-floorplan-lane` |
| Die area | lane 9,800 um2, top 110,000 um2 | 9,765 and 107,953 um2 | outline kept | sign-off `goals` |
| Plain top channels | at most 12 um | 4.32 um | kept | `make check-floorplan-top` |
| Static IR drop, lane share | 0.75% | 0.55% (VDD, 3.9 mV) | not run | `runs/signoff.rst` |
| Static IR drop, top share | 2.25% | VDD 1.15%, VSS 1.17% (bumps at 50 um) | not run | `runs/signoff.rst` |
| Static IR drop, both | 3% | 1.73% | not run | `make ir-budget` |
| Cells, total | about 209,000 | 246,000 synthesized (six lanes of 31,799 and a top of 55,554); 276,500 routed (six of 35,251 and 64,971) | lane 37,790, top 65,582 | `runs/synthesis_first.rst`, `runs/outline.rst` |
| SRAMs | 24 planned | 18 (six lanes) | 18 | `runs/synthesis_first.rst` |
| Power at the workload, both levels | none set | 188.6 mW, 183.5 mW of it in the six lanes | not run | `runs/signoff.rst` |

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
| `bash .ci/run` | the test command: model tests, regenerated cases, bench, coverage and mutants at both levels, lane synthesis and placement, floorplan check, equivalence, and early sign-off of the placed lane and the placed top |
| `make signoff` | rebuilds both levels to GDS, runs the project's own checks, signs off the lane and then the top, and checks the static drop budget |
| `make gds-lane`, `make gds-top` | a level from synthesis through placement, clock tree and routing to GDS |
| `make checks` | flat timing, scan shift, four-state reset, and SLVT share on the routed databases |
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
