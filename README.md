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

![Routed lane partition](runs/lane_route.png)

**Status: not signed off.** The lane partition is routed to GDS, and its
whole sign-off run passes 24 checks and fails gate-level simulation and
static IR drop (`runs/signoff_lane.rst`). The top is placed
with timing repair, not yet routed. The RTL is not frozen. Figures below
come from the commits and runs named in the table; the run records are in
`runs/`, and every open item is in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, lane | 909 ps | +28.5 ps setup, +5.6 ps hold (routed, sign-off) | `runs/lane_route.rst`, commit `1e8eb0f` |
| Clock at SS, top | 909 ps | +23.1 ps setup (placed, ideal clocks) | `runs/place_repaired.rst`, commit `ffcca77` |
| Setup / hold uncertainty | 27 ps / 8 ps | set in both levels' SDC; sign-off `sdc` passes on the lane | `runs/signoff_lane.rst` |
| Input delay, symbol bus / sideband | 320 ps / 410 ps | set in the top's SDC; early sign-off passes | CI `early-top` |
| Output delay, state word | 360 ps | set in the top's SDC; early sign-off passes | CI `early-top` |
| Block interval at full rate | at most 96 cycles | 96 | bench run `workload` |
| Loop latency D + L | at most 32 cycles | 31 (D 7, L 24) at six lanes | RTL assertions in every bench run |
| SLVT share per level | at most 25% | lane 5.9% (routed), top 0.9% (placed) | `runs/lane_route.rst`, `runs/place_repaired.rst` |
| Lane utilization | 54% at RTL freeze | 53.9% (scan netlist, before the freeze) | `runs/place_repaired.rst` |
| Plain top channels | at most 12 um | 4.0 um | `runs/place_repaired.rst` |
| Lane insertion delay at SS | at most 200 ps | 196 ps from the first buffer, 202 ps in sign-off | `runs/lane_route.rst` |
| Static IR drop, lane share | 0.75% | VDD 1.66%, VSS 1.03% (open) | `runs/signoff_lane.rst` |
| Static IR drop, top share | 2.25% | not measured (top not routed) | |
| Cells, total | about 209,000 | 246,000 synthesized; 281,000 after repair (six routed lanes and the placed top) | `runs/synthesis_first.rst`, `runs/place_repaired.rst` |
| SRAMs | 24 planned | 18 (six lanes) | `runs/synthesis_first.rst` |

The lane count is 6 because the first synthesis counted 31,800 cells per
lane and 55,600 of the top's own, and six lanes come nearest the planned
total. Symbol positions 6 and 7 of the bus are not used.

## Using the repository

The project needs the tools listed in `tools/README.rst` (synthesis, place
and route, simulation, equivalence), OpenROAD, KLayout with its Python
module, Verilator, Python 3 with NumPy, and the sign-off command `signoff`.
The sign-off command's verdict is the project's sign-off, and only
`SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, regenerated cases, bench and mutants at both levels, lane synthesis and placement, floorplan check, equivalence and early sign-off at both levels |
| `make bench` | every bench run in Verilator |
| `make place-lane`, `make place-top` | synthesis, floorplan, scan and placement of a level |
| `make gds-lane` | the lane's clock tree, routing and GDS |
| `make scan-flush-lane`, `make reset-x`, `make slvt-lane` | the project's own checks of scan chains, reset and SLVT share |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |

The documents are in `doc/`: `specification.rst`, `interface.rst`,
`pipeline.rst`, `integration.rst` and `design_review.rst`.
