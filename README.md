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

The placed partition: 16 VRF macros in two rows, banks 0 and 2 at the south
edge and banks 1 and 3 at the north (port) edge, with the collectors, lanes,
write queue and control in the open strip between the rows and the ports
above the four lane-slice channels.

## Targets and results

The table gives each target against the measured figure and the run behind
it. Figures are from the runs recorded in `runs/`. The store grant
(OBAN-CU Specification, section 4.10) changed both levels. It replaces
the top's per-SIMD store FIFOs by a two-slot pass buffer and adds the
`so_grant` port, a grant register and a grant count to the partition.
The lane stall that followed changes the partition's RTL alone (OBAN-CU
Specification, section 5.4). A store that streams keeps its banks, and the
lanes hold for a cycle instead.
The store pace follows it (section 5.5), by which a store handles a pass
only when its writer's later passes, and the lane-mask bytes of a compare
of its wave, can follow at every edge. The top's
area changes came last (`runs/oban_cu_synth.rst` section 5).
The partition's figures of section 17 of `runs/oban_simd_route.rst` are of
the present RTL. Its sign-off, ECO and clock figures below are of its RTL
before the store grant (unchanged from `8b3bcf6` until then) unless stated
otherwise, and the top's clock-tree figures are of the chained store lanes.
The partition's synthesis reads only `rtl/oban_simd.f`.
The partition's earlier hand-offs were routed on the flows of `02e59b4` and
`ae8c115`; the present one drives its outputs with BUFx8 and was routed
through the ECO and clock rounds of section 19 of `runs/oban_simd_route.rst`.
The RTL mends after the freeze (listed under RTL freeze below) change
both levels. The partition on the mended RTL is routed with no violation
(section 20 of `runs/oban_simd_route.rst`), and its ECO rounds, views, GDS
and sign-off are not yet run, so the partition's hand-off, sign-off and
clock figures below are of the RTL before the mends. No top figure is of
the mended RTL unless stated.
Timing figures rest on the typical-only SRAM models and are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sustained rate, 2 collectors, 3-source mix | at least 24 lane ops/cycle | 27.15 SIMDs in turn, 14.46 SIMD at random (model); 26.46 (RTL) | `model/rate.py`, bench `workload` |
| Store latency, transfer edge to transfer edge | at most 8 cycles | 8 | bench `latency` list |
| Reduction to branch, transfer edges | at most 17 cycles | 16 | bench `latency` list |
| Bench runs, cycle-exact against the model and checked against an untimed reference | all pass | 12 of 12 entries (32 top runs), `store_conflict` among them since the lane stall, `store_forward` since the store pace, `store_pass3` for the pace's pass-3 term, `store_compare_pace` and `store_compare_terms` for its compare term; 3 of 3 partition runs (`simd_stall_operand`, `simd_random`, `simd_random_default`), which `make bench` plays and the sign-off's bench lists do not | `make bench`, `signoff --only bench`, `runs/verification.rst` sections 8 and 9 |
| Partition WNS at SS (scan, clock gates, 5% OCV, 38 ps) | no worse than -62 ps | present hand-off (BUFx8 outputs): sign-off's `slack` passes all 36 items (setup +23.5 ps, hold +8.0 ps; stage report +35.6 ps); previous hand-off, present RTL: sign-off's `slack` passes all 36 items on the hand-off (setup +39.6 ps, hold +3.4 ps); before the store grant: +40.4 ps placed, +37.3 ps after the tree, +37.8 ps at global route; sign-off's setup +35.4 ps on the routed database; on the hand-off after three ECO and three clock rounds (`eco.odb`) sign-off's `slack` passes all 36 items, both modes at every corner (stage report +41.2 ps setup, +8.0 ps hold) | `runs/oban_simd_route.rst` sections 8, 9, 14, 15, 18 and 19 |
| Partition global route on M2 to M5 | no overflow | 0 after 4 extra passes on the present RTL; 0 on the RTL before the store grant | `runs/oban_simd_route.rst` sections 8 and 17 |
| Partition detailed route | no violation | 0 after 9 passes on the mended RTL (2 h 03 min on 8 threads, `runs/oban_simd_route.rst` section 20); 0 with BUFx8 outputs after 13 passes, and 0 after every ECO and clock round; 0 after 12 passes on the present RTL (1 h 03 min on 8 threads); 0 after 20 passes before the store grant, where sign-off's `routing` passed | `runs/oban_simd_route.rst` sections 8, 9, 17 and 19 |
| Partition clock skew (project's bar) | at most 62 ps | 158.7 ps SS, 107.8 ps FF on the present hand-off (registers alone 119.3 and 84.4 ps, SRAM clock pins up to 116 ps after the register mean at SS); 153.1 ps SS, 101.3 ps FF on the hand-off of the present RTL (registers alone 99.2 and 68.0 ps), where the SRAMs' own clock buffers arrive 42.6 to 112.2 ps after the register mean at SS; 109.2 ps SS, 80.6 ps FF on the hand-off signed off before the store grant | `make check-clock-simd`, `runs/oban_simd_route.rst` sections 16, 18 and 19 |
| Top WNS at SS after placement (partition's own views, before timing repair) | no worse than -62 ps | -279.4 ps on the present RTL with the views of the partition's present hand-off (`u_xbar/simd[0]_reg` through `u_wb0` and the booking unit to `op_ready`); -259.8 ps before the op_ready terms (`rst_n` to `op_ready`); -168.3 ps on the RTL before the store grant, one path through the reset test bypass, untimed from the tree on; -205.3 ps with the budget view | `runs/oban_cu_route.rst` sections 10 and 12, `runs/oban_cu_cts.rst` sections 2 and 6 |
| Top WNS at SS after the clock tree and repair | no worse than -62 ps | -11.8 ps, hold +8.6 ps (2,191 hold buffers) with the local trees built in place (`runs/oban_cu_route.rst` section 23); -8.7 ps at `u_op_in/op_ready_reg`, hold +8.4 ps, on the views of the present hand-off before it; +0.2 ps and hold +10.0 ps on trial views, where the tree stage's buffers at 44 data pins took hold from -88.3 ps; +0.4 ps on the present RTL, hold +10.0 ps with 1,552 hold buffers; -119.1 ps before the op_ready terms at `u_book/op_ready_reg` (-8.1 ps in a trial with the crossbar in the east channel); -53.6 ps before the store grant (`st_ready` to the store lanes' clock gate enables) | `runs/oban_cu_route.rst` sections 10, 12, 18 and 20, `runs/oban_cu_cts.rst` section 7 |
| Top clock branches balanced to the partitions | one arrival | 82 branches within 12.8 ps of 603.3 ps (750 delay buffers) with the local trees built in place (`runs/oban_cu_route.rst` section 23); 82 branches within 19.3 ps of 735.4 ps (1,098 delay buffers) on the views of the present hand-off before it; 82 branches within 32.4 ps of 728.6 ps (1,065 delay buffers) on the present RTL; 82 within 23.5 ps of 731.1 ps before the op_ready terms; 66 branches within 21.3 ps of 657.4 ps (441 delay buffers) before the store grant, registers 566.9 to 745.1 ps | `runs/oban_cu_route.rst` sections 10, 12 and 20, `runs/oban_cu_cts.rst` section 7 |
| Top global route on M2 to M7 | no overflow | 2,040 on the mended RTL, on trial views of its routed partition before the ECO rounds (`runs/oban_cu_route.rst` section 24); 2,710 with 5 passes against overflow and M6 raised over the partitions (west channel 653 vertical, over `u_simd2` 1,000, middle channel 398 horizontal); 66,318 with no passes on the views of the present partition hand-off (middle channel 10,981 horizontal, west channel 7,094 vertical; a scratch route with M6 raised everywhere, a lower bound, left 17,575); 542,636, most of it vertical in the east channel; 284,173 with the store lanes chained in pairs (WNS -44.8 ps after the tree); on the placement, 228,920 with those fences and 173,272 with the store lanes of SIMD 0 and 3 in the edge channels and the branch compare in the west; 250,304 on the placement of the store grant; 127,136 on the lane-stall die with the partition's layer adjustments (0.15) and 126,952 with the area changes, of which the router's halving of M6 over the partitions is most of the M6 part; 130,433 after the tree before the op_ready terms, two thirds of it horizontal in and beside the middle channel under the crossbar, and 298,736 violations after the first pass of the detailed route; 130,018 on the present RTL (middle channel 27,103 horizontal); 57,949 in a build of it without the partition's timing views, whose pins were then ideal and took 2,158 fewer repair buffers, and 258,652 there with the middle channel fenced by lane slice (not kept); 66,023 (middle channel 10,782 horizontal) in a trial on the views of a partition whose outputs are driven by BUFx8, routed but before its ECO rounds, with hold left at -88.3 ps | `runs/oban_cu_route.rst` sections 1, 4, 5, 8 to 12 and 17 to 21 |
| Partition cells, 2 collectors | estimate 28,000, ceiling 56,000 | 54,711 (10,235 flops) with the RTL mends after the freeze, 54,611 with the store pace, 54,532 with the lane stall, 54,408 with the store grant, 54,179 before it | `runs/runs.csv` rows `synth_load_op`, `store_grant`, `lane_stall`, `store_pace`, `rtl_mends` |
| Top-level cells (own logic) | estimate 14,000, ceiling 42,000 | 41,654 with the unsigned round-robin index (`make cu-synth` in the CI rehearsal of `af3b840`); 41,771 (8,934 flops) before it, with the crossbar's thread select as one vector; 41,898 before it; 41,937 after the area changes (41,859 at `f0e6a46`; the Icarus-compatible read select of the branch compare moves ABC's result by up to 249 cells); 49,584 (9,195 flops) with the store grant, 62,010 before it with the store lanes chained, 60,650 before the chaining; sign-off's `size` counts 37,857 cells, buffers and ties aside, and passes, in the top's first full run | `make cu-synth`, `runs/runs.csv` rows `synth_r19`, `store_chained`, `store_grant`, `top_area`; `runs/oban_cu_synth.rst` section 5; `runs/oban_cu_route.rst` section 15 |
| Partition utilization at the start | 53% | 52.6% | `runs/oban_simd_route.rst` section 6 |
| SLVT share of cells | at most 32% | 1.0% in the partition's BUFx8 hand-off, 0.0% in the top's tree database, 0.8% overall; 0.7% in the earlier hand-off | `make check-vt`, `runs/oban_simd_route.rst` section 18, `runs/oban_cu_route.rst` section 23 |
| Top channels | at most 12 um | 12.00 um widest | `runs/oban_cu_floorplan.rst`, `check_floorplan` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | partition 30, 19; top 30, 17, the same on the lane stall | `signoff --only mutants` |
| Coverage of lines and branches | 90% | partition 99.7% and 99.5%, top 99.8% and 99.7% on the present RTL; in CI (`make check`) | `signoff --only coverage`, `runs/verification.rst` section 4 |
| Die outline | about twice as tall as wide | 263.748 x 682.020 um (2.59) from a partition of 240.084 x 156.600 um at 53%; 679.860 um with the lane stall alone | top floorplan of the present netlist, `build/oban_simd/reports/floorplan_size.rpt` |
| Partition scan shift through every chain | all chains shift | 16 chains of 639 to 640 flops, 10,235 flops, on the hand-off of the present RTL (10,231 before the store grant) | `make check-scan-simd`, `runs/oban_simd_route.rst` sections 16 and 18 |
| Top scan shift through every chain | all chains shift | 16 chains of 3,114 to 3,119 flops through the four partitions, 8,934 top flops, on the top's tree database (not yet on a routed one) | `make check-scan-cu`, `runs/oban_cu_route.rst` section 23 |
| Top clock skew (project's bar) | at most 62 ps | 113.3 ps SS, 68.5 ps FF with the local trees built in place (registers alone 86.8 ps SS, SRF clock pins up to 93.9 ps after the register mean); 158.9 ps SS, 121.6 ps FF before, when the tree builder had put the crossbar rows' trees at the die's side edges (139 ps in each row) | `make check-clock-cu`, `runs/oban_cu_route.rst` section 23 |
| Routing, GDS, views, full sign-off | SIGNOFF PASS | partition with BUFx8 outputs: routed, GDS and views written, **SIGNOFF PASS**, 27 passed (static drop 0.424%, port skew 36.2 ps); earlier hand-off, present RTL: routed, GDS and views written, **SIGNOFF PASS**, 27 passed, again at the frozen RTL (static drop 0.411%, port skew 37.7 ps), figures in `runs/signoff.csv`; a first run failed `ir` (0.633%) and `clocks` (port skew 91.8 ps); partition before the store grant: SIGNOFF PASS, 27 passed; top: globally routed with overflow; one pass of the detailed route of a build without partition views (136,504 violations), GDS streamed, first full `signoff run`: **SIGNOFF FAIL**, 16 passed, 13 failed | `runs/oban_simd_route.rst` sections 16 to 19, `runs/oban_cu_route.rst` sections 5 to 13 and 20 |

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
| `make check` | The test command that CI runs: `signoff` lock, design, bench, mutants and coverage on both levels, `signoff --early` on both levels, the partition flow through placement, the floorplan and scan check, the rebank check, the four-state reset and issue simulations, and `make bench` |
| `make bench` | Builds the top and partition testbenches with Verilator and runs every run, the directed runs and the eight runs that must fail |
| `make cases` | Regenerates the test cases and the directed runs from the reference model |
| `make simd-place` | Partition synthesis, floorplan, power grid, scan and placement |
| `make simd-route simd-gds simd-views` | Partition clock tree, global and detailed routing with fill (`final.odb`), the ECO, its GDS and the views for the top |
| `make simd-eco` | The ECO on the routed database: three ECO rounds (`eco_1.odb` to `eco_3.odb`) and three clock rounds (`eco_4.odb`, `eco_5.odb`, then `eco.odb`, the partition's hand-off, which GDS, views and sign-off read) |
| `make cu-floorplan` | Top-level synthesis and floorplan |
| `make cu-cts cu-global-route cu-route cu-gds` | Top placement, clock tree (own trunk and taps, then branch balance), global route (5 passes against overflow, `CU_GRT_PASSES`) with its overflow by region, detailed route and GDS; with overflow left the flow goes on without repair on the global route, and the detailed route stops after `CU_ROUTE_PASSES` passes (1) |
| `make cu-views` | The top's abstract LEF and its Liberty at SS, TT and FF from the routed database and its SPEF, one OpenROAD session a corner, each with the partition's timing view of that corner |
| `make cu-channel-use` | Cell area against row area by top channel, on the placed database or on the one that `CHANNEL_DB` names |
| `make views` | The hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/views/`, the top's LEF and Liberty by `make cu-views`; the top's part fails until the top is routed |
| `make signoff` | Both levels from their final databases through `signoff`, then the project's own checks; fails until the top is routed |
| `make check-scan check-vt check-clock flat-timing` | The project's own checks of scan shift, SLVT share, clock skew and flat timing, for what `signoff` does not measure |

Build results go to `build/`, which is never committed.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, op format, ordering rules and registers
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/`: run records, the run table `runs/runs.csv` and layout pictures

## Status

Closed: the specification, the RTL of both levels, the reference model and
the testbench with directed runs for the review cases of design review
R14 to R17, mutants on both levels, early sign-off of the constraints on
both levels, the partition hardened on the present RTL to a routed hand-off
with GDS and views and SIGNOFF PASS (`runs/oban_simd_route.rst` sections 17
to 19), with its outputs now driven by BUFx8, and the top-level synthesis and floorplan with its
channel, pin, orientation, scan and rebank checks. The idle east cycles
inside a store of design review W9 and W10 are fixed by the lane stall and
the store pace, and those behind a compare by the pace's compare term.

Open, each with its figure in `signoff/pending` or in the design review
(`doc/design_review.rst`, W5, W7 and W8):

- With the SIMD of each op drawn at random the sustained rate is 14.46 lane
  ops per cycle against 24 (27.15 with the SIMDs in turn).
- The top's own logic maps to 41,771 cells with the crossbar's thread
  select as one vector (41,898 before it, 41,937 before the op_ready
  terms, 49,584 before the area changes). Sign-off's `size` check counts
  37,857 of them, buffers and ties aside, against its ceiling of 42,000,
  in the top's first full run (`runs/oban_cu_route.rst` section 13).
  Equivalent forms of one select moved the synthesized count between
  41,859 and 42,108 (`runs/oban_cu_synth.rst` section 5).
- Clock skew in the partition's hand-off is 158.7 ps at SS against the
  project's bar of 62 ps (153.1 ps on the previous hand-off, 109.2 ps before
  the store grant). Sign-off's own clock checks pass.
- The top does not yet route clean. Its global route had run with no
  extra passes against overflow; on the signed-off hand-off's views it
  left 66,318 (`runs/oban_cu_route.rst` section 20). With 5 passes, and
  M6 over the partitions raised where the router halves it by its rule
  for transition layers (sections 9 and 21), the flow's global route
  leaves 2,710, in the west channel, over `u_simd1` and `u_simd2` and in
  the middle channel. The crossbar's own nets are 55% of the nets in the
  middle channel's congested gcells, store data 37% over `u_simd2` and
  SRF read data 35% in the west channel (section 19).
- The top's first layout, one detailed-route pass of that build without
  partition views (136,504 violations), was streamed to GDS and signed off
  once: SIGNOFF FAIL, 16 checks passed and 13 failed (section 13). Besides
  routing, DRC and LVS, the run found the SRF clock pins of `u_srf0` and
  `u_srf1` on a gated clock (fixed in the flow, not yet routed), a static
  drop of 5.485% on VDD and 13.744% on VSS (at most 2.5%), and 136
  registers that the `rtl` check finds different from the RTL, while the
  synthesized netlist passes every bench run in gate simulation.
- Both were traced since, and the fixes are not yet in a routed layout.
  Synthesis had renamed the crossbar's thread select; as one vector, and
  with the top's scan segments after `u_simd3`, the `rtl` check passes on
  the top's floorplan database (`runs/oban_cu_route.rst` section 15). The
  channels' outer VSS rails had M5 vias only at the die edges; with a
  0.2 um grid halo at the partitions' bottom and top edges, a
  placed-database probe of the top's own cells reads 4.31% on VSS instead
  of 11.93%, and 3.71% on VDD, still over 2.5% at the SRF column (section
  16). With M8 at 12.5 um and one more M5 strap of each net at the side
  channels' partition edges, and the placement's buffers connected, the
  probe reads 3.16% on VSS and 3.64% on VDD, the rest inside the
  horizontal channels (section 22).
- The top's scan chains shift and its SLVT share is 0.0% on its tree
  database; flat timing and both checks on a routed top wait for the
  routed top. With the local trees built in place the top's clock skew on
  the tree database is 113.3 ps at SS against the project's bar of 62 ps,
  and hold repair adds 2,191 buffers (`runs/oban_cu_route.rst` section
  23).
- The top's abstract LEF and its Liberty at SS, TT and FF are written only
  from the routed top (`final.odb` with `final.spef`), which has not been
  built, so `make views` still stops at the top. The views script has run
  only on unrouted databases of the top, placed and with its clock tree,
  on the partition's budget views and without extracted parasitics.

## RTL freeze

The RTL is frozen from the commit that moved the `op_ready` register into
the op input unit (`runs/oban_cu_route.rst` section 12), the last change
that this pass's runs called for. With it the die outline of 263.748 by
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
