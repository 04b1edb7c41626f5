# OBAN-CU

OBAN-CU is the vector datapath of one GPU compute unit on ASAP7 at an
800 MHz core clock. Four identical SIMD partitions (`oban_simd`, hardened
once and placed four times) each run eight 32-thread waves on 8 INT32 lanes
over four passes, with a vector register file rebanked onto 16
`fakeram_256x64` macros per partition. The top level (`oban_cu`) holds the
issue sequencer, the cross-lane crossbar, the reducers, the scalar register
file (four `fakeregfile_128x64`), the uniform-branch compare and the port
logic. Ops and load returns enter on the west edge and stores leave east.

<img src="runs/oban_simd_route.png" width="420" alt="routed oban_simd partition">

The routed partition: 16 VRF macros in two rows, banks 0 and 2 at the south
edge and banks 1 and 3 at the north (port) edge, with the collectors, lanes,
write queue and control in the open strip between the rows and the ports
above the four lane-slice channels.

## Targets and results

The table gives each target against the present figure and the run that
measured it. The partition figures are of its hand-off on the present RTL
(`build/oban_simd/eco.odb`, `runs/oban_simd_route.rst` section 20). The top
figures are of the present RTL built to its global route on the views of
that hand-off (`runs/oban_cu_route.rst` section 27), except where a row
names an earlier build. Timing figures rest on the typical-only SRAM models
and are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sustained rate, 2 collectors, 3-source mix | at least 24 lane ops/cycle | 26.46 (RTL); model 27.15 with the SIMDs in turn, 14.46 with the SIMD drawn at random | bench `workload`, `model/rate.py` |
| Store latency, transfer edge to transfer edge | at most 8 cycles | 8 | bench `latency` list |
| Reduction to branch, transfer edges | at most 17 cycles | 16 | bench `latency` list |
| Bench runs, cycle-exact against the model and an untimed reference | all pass | 32 top runs in 12 entries and 3 partition runs pass, 8 runs that must fail fail; the partition runs are played by `make bench` and not by the sign-off's bench lists | `make bench`, `signoff --only bench`, `runs/verification.rst` sections 8 and 9 |
| Partition WNS at SS (scan, clock gates, 5% OCV, 38 ps) | no worse than -62 ps | setup +40.3 ps, hold +6.6 ps (FF), both modes at every corner; sign-off's `slack` passes all 36 items | sign-off `slack` |
| Partition global and detailed route on M2 to M5 | no overflow, no violation | 0 overflow; 0 violations after 9 passes, and after every ECO and clock round | `runs/oban_simd_route.rst` section 20 |
| Partition clock skew (project's bar) | at most 62 ps | 133.3 ps SS, 86.3 ps FF (registers alone 124.8 ps SS, SRAM clock pins up to 88.2 ps after the register mean) | `make check-clock-simd` |
| Top WNS at SS after placement, before repair | no worse than -62 ps | -252.2 ps (`u_op_in/op[87]_reg` to `op_ready_reg`, 30 levels) | `runs/oban_cu_route.rst` section 27 |
| Top WNS at SS after the clock tree and repair | no worse than -62 ps | -3.6 ps, hold +9.7 ps with 525 hold buffers | `runs/oban_cu_route.rst` section 27 |
| Top clock branches balanced to the partitions | one arrival | 83 branches within 14.1 ps of 658.2 ps (944 delay buffers) | `runs/oban_cu_route.rst` section 27 |
| Top global route on M2 to M7 | no overflow | 1,205 after 5 passes (between `u_simd2` and `u_simd1` 324 horizontal, over `u_simd2` 405, over `u_simd1` 348, west channel 0) | `runs/oban_cu_route.rst` sections 19, 21 and 27 |
| Top clock skew (project's bar) | at most 62 ps | 113.3 ps SS, 68.5 ps FF on the tree database of `runs/oban_cu_route.rst` section 23 (registers alone 86.8 ps SS, SRF clock pins up to 93.9 ps after the register mean) | `make check-clock-cu` |
| Partition cells, 2 collectors | estimate 28,000, ceiling 56,000 | 54,711 (10,235 flops) | `runs/runs.csv` row `rtl_mends` |
| Top-level cells (own logic) | estimate 14,000, ceiling 42,000 | 41,654 from synthesis; sign-off's `size` counted 37,857, buffers and ties aside, on the RTL before the mends (`runs/oban_cu_route.rst` section 13) | `make cu-synth` |
| Partition utilization at the start | 53% | 52.6% | `runs/oban_simd_route.rst` section 6 |
| SLVT share of cells | at most 32% | 0.8% in the partition, 0.0% at the top (tree database of `runs/oban_cu_route.rst` section 24), 0.6% overall | `make check-vt` |
| Top channels | at most 12 um | 12.00 um widest | `runs/oban_cu_floorplan.rst`, `check_floorplan` |
| Die outline | about twice as tall as wide | 263.748 x 682.020 um (2.59) | top floorplan |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | partition 30, 19; top 30, 17 | `signoff --only mutants` |
| Coverage of lines and branches | 90% | partition 99.7% and 99.5%, top 99.8% and 99.7% | `signoff --only coverage` in `make check` |
| Scan shift through every chain | all chains shift | partition: 16 chains of 639 to 640 flops, 10,235 flops shifted over 768 cycles on the hand-off; top: 16 chains of 3,114 to 3,119 flops through the four partitions on the tree database of `runs/oban_cu_route.rst` section 23, not on a routed top | `make check-scan-simd check-scan-cu` |
| Static IR drop per rail | partition 0.5%, top 2.5% | partition 0.392% VDD, 0.450% VSS; top not measured on a routed layout (a placed-database probe reads 3.16% VSS and 3.64% VDD, `runs/oban_cu_route.rst` section 22) | sign-off `ir` |
| Routing, GDS, views, full sign-off | SIGNOFF PASS | partition: routed, GDS and views written, **SIGNOFF PASS**, 27 passed (port skew 30.4 ps at SS, clock slew 51.7 ps at TT, DRC passes on 80 of 400 windows); the same hand-off rebuilt on this machine with the own spacing deck: **SIGNOFF PASS**, 28 passed, the same figures; top: not routed, so no GDS, views or sign-off of the present RTL | `runs/signoff.csv`, `runs/oban_simd_route.rst` section 20, `runs/layout_spacing.rst` section 6 |
| Metal spacing on every edge, whole GDS (own deck) | no marker | partition: 0 on the hand-off `eco.gds` of this build (`make check-spacing-simd`, 118 s) and in its sign-off run (`own/check_spacing`, SIGNOFF PASS, 28 passed); top: no routed layout, so not measured; a GDS of one top detailed-route pass breaks M1 to M3 spacing at line ends | `make check-spacing`, `runs/layout_spacing.rst` |

The design is **not signed off**. The top does not route yet. What is
closed and what is open is listed below and in `signoff/pending`.

## Tools

The project needs the installed `signoff` command (the sign-off, run as
`signoff run signoff/oban_simd.toml` and `signoff run signoff/oban_cu.toml`),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3 and GNU make, with the ASAP7
platform under `$FLOW_HOME`. Nothing from the platform is copied into the
repository.

## Use

| Command | What it does |
|---|---|
| `make check` | The test command that CI runs: `signoff` lock, design, bench, mutants and coverage on both levels, `signoff --early` on both levels, the partition flow through placement, the floorplan and scan check, the rebank check, the four-state reset and issue simulations, the spacing check on its bad and legal layouts, and `make bench` |
| `make bench` | Builds the top and partition testbenches with Verilator and runs every run, the directed runs and the eight runs that must fail |
| `make cases` | Regenerates the test cases and the directed runs from the reference model |
| `make simd-place` | Partition synthesis, floorplan, power grid, scan and placement |
| `make simd-route simd-gds simd-views` | Partition clock tree, global and detailed routing with fill (`final.odb`), the ECO, its GDS and the views for the top |
| `make simd-eco` | The ECO on the routed database: three ECO rounds (`eco_1.odb` to `eco_3.odb`) and three clock rounds (`eco_4.odb`, `eco_5.odb`, then `eco.odb`, the partition's hand-off, which GDS, views and sign-off read) |
| `make simd-signoff` | `signoff` on the partition's hand-off |
| `make cu-floorplan` | Top-level synthesis and floorplan |
| `make cu-cts cu-global-route cu-route cu-gds` | Top placement, clock tree (own trunk and taps, then branch balance), global route (5 passes against overflow, `CU_GRT_PASSES`) with its overflow by region, detailed route and GDS; with overflow left the flow goes on without repair on the global route, and the detailed route stops after `CU_ROUTE_PASSES` passes (1). A detailed route that leaves violations writes no `final.odb`: the stage fails and keeps `route_open.odb` and `route_open.def` |
| `make cu-open-gds` | Streams `route_open.def` to `route_open.gds`, to be looked at and measured by `make check-spacing-cu SPACING_CU_GDS=build/oban_cu/route_open.gds` |
| `make cu-views` | The top's abstract LEF and its Liberty at SS, TT and FF from the routed database and its SPEF, one OpenROAD session a corner, each with the partition's timing view of that corner |
| `make cu-channel-use` | Cell area against row area by top channel, on the placed database or on the one that `CHANNEL_DB` names |
| `make views` | The hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/views/`; the top's part fails until the top is routed |
| `make signoff` | Both levels from their final databases through `signoff`, then the project's own checks; fails until the top is routed |
| `make check-scan check-vt check-clock flat-timing` | The project's own checks of scan shift, SLVT share, clock skew and flat timing, for what `signoff` does not measure |
| `make check-spacing` | Metal spacing on every edge of M1 to M9, line ends included, over the whole GDS of each level (`scripts/check_spacing.drc`); `make check-spacing-cases` runs it on its bad and legal layouts, and `signoff` runs the same script as an own deck |

Build results go to `build/`, which is never committed.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, op format, ordering rules and registers
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/`: run records, the run table `runs/runs.csv`, sign-off figures
  `runs/signoff.csv` and layout pictures

## Status

Closed: the specification, the RTL of both levels, the reference model and
the testbench with directed runs for the review cases of design review
R14 to R17, mutants on both levels, early sign-off of the constraints on
both levels, the partition hardened on the present RTL to a routed hand-off
with GDS, views and SIGNOFF PASS, and the top-level synthesis and floorplan
with its channel, pin, orientation, scan and rebank checks.

Open, each with its figure in `signoff/pending` or in the design review
(`doc/design_review.rst`, W5, W7 and W8):

- The top does not route clean. Its global route leaves 1,205 of overflow,
  all in the band of the middle channel: the channel itself and the M6
  rows over `u_simd1` and `u_simd2` beside it, where the crossbar's cells
  stand at up to 82% of the rows in 10 um bins (`runs/oban_cu_route.rst`
  section 27). The west channel's overflow at the SRF column's ends (650)
  went with the branch compare's move into a gap of the column. A
  detailed route of that global route was stopped in its first pass
  (36,434 violations at 80% of the pass after 3 h 01 min; section 28): one pass takes some four hours on 11
  threads, and why was not traced. The only
  top layout streamed and signed off is one detailed-route pass of a build
  without partition views (136,504 violations, SIGNOFF FAIL,
  `runs/oban_cu_route.rst` section 13), so the top has no GDS, LEF,
  Liberty, sign-off, flat timing or routed IR figure. The fixes that run
  called for (SRF clock pins on an ungated leaf, the crossbar's thread
  select as one vector, vias on the channels' outer VSS rails) are in the
  flow and RTL but not yet in a routed layout (sections 15 and 16).
- Sign-off's ASAP7 deck judges no gap that faces a line end (its M1 to M3
  spacing rules drop markers that touch an edge of 36 nm or less, and its
  M4 to M9 rules measure one direction), and runs on a fifth of a large
  die's windows (pending row `drc_short_edges`, a 'tool:' row). The own
  deck `scripts/check_spacing.drc` stands in for metal spacing: sign-off
  runs it over the whole GDS of each level, and so does `make
  check-spacing`. The partition's hand-off reads 0 markers and passes
  sign-off with it; the top is not measured (`runs/layout_spacing.rst`). A detailed route that leaves violations
  writes no final database, so no GDS is streamed from one.
- The top's static drop on a placed-database probe is 3.16% on VSS and
  3.64% on VDD against 2.5% (`runs/oban_cu_route.rst` section 22).
- Clock skew against the project's bar of 62 ps: 133.3 ps at SS in the
  partition's hand-off and 113.3 ps at SS on the top's tree database.
  Sign-off's own clock checks pass on the partition. The top's hold repair
  adds 525 buffers (`runs/oban_cu_route.rst` section 27); on the trial of
  section 24 most of its 1,966 stood at the load return's input registers
  in the west channel.
- With the SIMD of each op drawn at random the sustained rate is 14.46 lane
  ops per cycle against 24 (27.15 with the SIMDs in turn).
- The top's own logic maps to 41,654 cells, near the ceiling of 42,000.
  Equivalent forms of one select moved the synthesized count by up to 249
  cells (`runs/oban_cu_synth.rst` section 5).
- The partition testbench runs are not in the sign-off's bench or mutant
  lists, which play the top's testbench only.

## RTL freeze

The RTL is frozen from the commit that moved the `op_ready` register into
the op input unit (`runs/oban_cu_route.rst` section 12), the last change
that the layout runs called for. With it the die outline of 263.748 by
682.020 um is fixed. A later RTL change needs its reason from a report, a
review finding or a failing test, and its commit gives that reason.

Changes since the freeze:

- The crossbar's thread select is one 64-bit vector instead of an
  unpacked array of eight bytes, which synthesis took for a memory and
  renamed, so that sign-off's `rtl` check failed 136 registers
  (`runs/oban_cu_route.rst` sections 14 and 15). The function is the same:
  `make function-cu` and `make check-xprop` pass.
- A held collector slot waits while EX1 holds a lane write to its wave,
  register and bank (OBAN-CU Specification, section 5.3). A lane stall in
  the allocation cycle had kept the previous op's pass 3 in EX1 for one more
  cycle, and the slot read the register's old value. The partition run
  `simd_stall_operand` fails on the RTL before the change.
- A store keeps pace with a compare of its wave still in a collector
  (section 5.8), so its passes leave east at consecutive edges when its
  lane-mask bytes come from that compare. The bench run `store_compare_pace`
  fails on the RTL before the change with 48 idle east cycles in 120 stores.
- The sequencer's round-robin index is an unsigned 2-bit sum. The signed
  cast read outside `eligible` for SIMDs 2 and 3, which is unknown in a
  four-state simulation. The partition's op kinds are continuous
  assignments instead of port-connection expressions, which Icarus 13 did
  not re-evaluate. The four-state issue check of `make check-xprop` fails
  on the RTL before either change.

The flow has no ECO patch or metal change tied to one layout: the ECO and
clock rounds of the partition act on whatever the routed database misses,
so no script is kept outside the build for an earlier layout.
