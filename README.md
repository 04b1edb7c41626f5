# OBAN-CU

OBAN-CU is the vector datapath of one GPU compute unit on ASAP7 at an
800 MHz core clock. Four identical SIMD partitions (`oban_simd`, hardened
once and placed four times) each run eight 32-thread waves on 8 INT32 lanes
over four passes, with a vector register file rebanked onto 16
`fakeram_256x64` macros per partition. The top level (`oban_cu`) holds the
issue sequencer, the cross-lane crossbar, the reducers, the scalar register
file (four `fakeregfile_128x64`), the uniform-branch compare and the port
logic. Ops and load returns enter on the west edge and stores leave east.

<img src="runs/oban_simd_place.png" width="420" alt="placed oban_simd partition">

The placed partition: 16 VRF macros in four lane slices at the south edge,
collectors in the slice channels, lanes and control along the port edge
(north).

## Targets and results

The table gives each target against the measured figure and the run behind
it. Figures are from the runs recorded in `runs/` on the RTL of commit
`350282c`, which is unchanged at the commit that lands this table. Timing
figures rest on the typical-only SRAM models and are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sustained rate, 2 collectors, 3-source mix | at least 24 lane ops/cycle | 31.70 (model), 31.39 (RTL) | `model/rate.py`, bench `workload` |
| Store latency, worst case | at most 8 cycles | 8 | bench `latency` |
| Reduction to branch, worst case | at most 17 cycles | 15 | bench `latency` |
| Bench runs, cycle-exact against the model | all pass | 12 of 12 | `make bench`, `signoff --only bench` |
| Partition WNS at SS after placement (scan, clock gates, 5% OCV, 38 ps) | no worse than -62 ps | +43.9 ps | `runs/oban_simd_place.rst` |
| Partition cells, 2 collectors | estimate 28,000, ceiling 84,000 | 52,808 | `runs/oban_simd_synth.rst` |
| Top-level cells (own logic) | estimate 14,000, ceiling 42,000 | 61,950 | `runs/oban_cu_synth.rst` |
| Partition utilization at the start | 53% | 52.6% | `runs/oban_simd_floorplan.rst` |
| SLVT share of cells | at most 32% | 0.2% (partition, placed) | `runs/oban_simd_place.rst` |
| Top channels | at most 12 um | 12.00 um widest | `runs/oban_cu_floorplan.rst`, `check_floorplan` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | partition 30, 19; top 29, 20 | `signoff --only mutants` |
| Coverage of lines and branches | 90% | passed on both levels | `signoff --only coverage` |
| Die outline | about twice as tall as wide | 263.7 x 673.4 um (2.55) | `runs/oban_cu_floorplan.rst` |
| Routing, GDS, views, full sign-off | SIGNOFF PASS | not reached | |

The design is **not signed off**. What is closed and what is open is listed
below and in `signoff/pending`.

## Tools

The project needs the installed `signoff` command (the sign-off, run as
`signoff run signoff/oban_simd.toml` and `signoff run signoff/oban_cu.toml`),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
Python 3 and GNU make, with the ASAP7 platform under `$FLOW_HOME`. Nothing
from the platform is copied into the repository.

## Use

| Command | What it does |
|---|---|
| `make check` | The test command that CI runs: `signoff` lock, design, bench and mutants on both levels, `signoff --early` on both levels, the partition flow through placement, the floorplan and scan check, the rebank check and the four-state reset simulation |
| `make bench` | Builds the testbench with Verilator and runs every run, the directed runs and the three runs that must fail |
| `make cases` | Regenerates the test cases and the directed runs from the reference model |
| `make simd-place` | Partition synthesis, floorplan, power grid, scan and placement |
| `make cu-floorplan` | Top-level synthesis and floorplan |
| `make check-scan check-vt check-clock flat-timing` | The project's own checks of scan shift, SLVT share, clock skew and flat timing, for what `signoff` does not measure |

Build results go to `build/`, which is never committed.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, op format, ordering rules and registers
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/`: run records, the run table `runs/runs.csv` and layout pictures

## Status

Closed: the specification, the RTL of both levels, the reference model and
the testbench (all 12 runs cycle-exact), coverage and mutants on both
levels, early sign-off of the constraints on both levels, the partition flow
through placement with timing met, and the top-level synthesis and
floorplan with its channel, pin, orientation, scan and rebank checks.

Open, each with its figure in `signoff/pending` or in the design review
(`doc/design_review.rst`, W5 to W7):

- The top's own logic is 61,950 cells against a ceiling of 42,000.
- The top's middle channel cannot hold the logic assigned to it (170%
  density), and two top-level paths are not register to register.
- The partition's clock tree is built; routing, GDS, the views, the top's
  placement, clock tree and routing, and full `signoff` runs of both levels
  have not been reached. RTL freeze has not been declared.
