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

**Not signed off.** Both levels are routed to GDS and have had a whole
sign-off run in every mode and corner (`runs/signoff.rst`):

- `ekf_lane`: **SIGNOFF PASS**, 27 checks passed.
- `ekf_tracker`: SIGNOFF FAIL, 26 checks passed. Static IR drop failed (VDD 3.91%, VSS 4.03% against 2.25%) and is now listed in `signoff/pending`; mutants (25 of 30) and size (55,285 cells against 51,000) are open on their pending rows.

Every open item is in `signoff/pending` with its figure and reason. The
project's own checks (`runs/checks.rst`) pass on the routed databases, except
the drop budget of both levels, which follows the top's drop.

**RTL freeze** is declared at commit `a638237`, the last RTL change, which
the top's RTL comparison called for (`runs/top_route.rst`). From here on an
RTL change is an ECO. At the freeze the placed lane's outline is
98.496 x 98.820 um (core 97.632 x 97.740 um), at 53.9% utilization on the
placed scan netlist, 57.3% after placement repair.

The figures below come from the runs named in the table, on commit
`f5e09cf` unless another is named. The run records are in `runs/`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, lane | 909 ps | +27.3 ps setup, +12.1 ps hold (sign-off, all corners) | `runs/signoff.rst` |
| Clock at SS, top | 909 ps | +39.4 ps setup, +4.6 ps hold (sign-off, all corners) | `runs/signoff.rst` |
| Flat timing, both levels | 909 ps | +24.6 ps setup at SS, +5.5 ps hold at FF | `make flat-timing`, `runs/checks.rst` |
| Setup / hold uncertainty | 27 ps / 8 ps | in both levels' SDC; sign-off `sdc` passes | `runs/signoff.rst` |
| Input delay, symbol bus / sideband | 320 ps / 410 ps | in the top's SDC; sign-off `constrained` passes | `runs/signoff.rst` |
| Output delay, state word | 360 ps | in the top's SDC; sign-off `constrained` passes | `runs/signoff.rst` |
| Block interval at full rate | at most 96 cycles | 96 | bench run `workload` |
| Loop latency D + L | at most 32 cycles | 31 (D 7, L 24) at six lanes | RTL assertions in every bench run |
| Lane insertion delay at SS | at most 200 ps | 191 to 196 ps in the six lanes (flat) | `make flat-timing` |
| Skew inside a level | at most 40 ps | top 35.1 ps at SS, 27.2 ps at FF; lanes 13.1 ps | `make flat-timing` |
| Skew across a lane boundary | at most 50 ps | 27.6 ps at SS | `make flat-timing` |
| Port registers at the mean arrival | within 30 ps | 19.7 ps at SS | `make flat-timing` |
| SLVT share per level | at most 25% | lane 5.8%, top 6.0% (routed) | `make slvt-lane slvt-top` |
| Lane utilization | 54% at RTL freeze | 53.9% (placed scan netlist) | `make check-floorplan-lane` |
| Plain top channels | at most 12 um | 4.32 um | `make check-floorplan-top` |
| Static IR drop, lane share | 0.75% | 0.50% (3.5 mV) | `runs/signoff.rst` |
| Static IR drop, top share | 2.25% | VDD 3.91%, VSS 4.03% (open; bumps at 50 um) | `runs/signoff.rst` |
| Static IR drop, both | 3% | 4.53% (open) | `make ir-budget` |
| Cells, total | about 209,000 | 246,000 synthesized (six lanes of 31,799 and a top of 55,554); 309,000 routed (six of 36,681 and 89,030) | `runs/synthesis_first.rst`, `make slvt-lane slvt-top` |
| SRAMs | 24 planned | 18 (six lanes) | `runs/synthesis_first.rst` |

The lane count is 6 because the first synthesis counted 31,800 cells per
lane and 55,600 of the top's own, and six lanes come nearest the planned
total. Symbol positions 6 and 7 of the bus are not used.

Figures on paths that touch an SRAM rest on the SRAM's typical-only view,
with 10% of derate either way, and are estimates.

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
| `make bench` | every run of the top's testbench in Verilator |
| `make gds-lane`, `make gds-top` | a level from synthesis through placement, clock tree and routing to GDS |
| `make checks` | flat timing, scan shift, four-state reset, and SLVT share on the routed databases |
| `python3 model/gen_cases.py`, `python3 model/gen_lane_cases.py` | regenerate the test cases in `tests/cases/` from the reference model |

The lane's sign-off counts a lane-level testbench (`tb/ekf_lane_tb.sv`) as
an extra bench beside the top's. It is the only bench that can drive the
derotator into saturation, because the top always sends a unit-norm
matrix. The sign-off command counts an extra bench for its mutation and
coverage checks but not at a release.

The documents are in `doc/`: `specification.rst`, `interface.rst`,
`pipeline.rst`, `integration.rst` and `design_review.rst`.
