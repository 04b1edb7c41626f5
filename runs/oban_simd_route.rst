oban_simd clock tree and routing
================================

1. Clock tree
-------------

``make simd-cts`` builds the tree on the placed partition (52,808 cells,
10,137 scan flops, 33 clock gates, 16 ``fakeram_256x64``). The SRAM clock
pins are taken off before the tree and each is joined afterwards to the leaf
net of the nearest ungated register. The constraints are read again after
``set ::clock_tree_built 1``, so that the port budgets count from the mean
register arrival, and setup and hold are repaired with SS and FF loaded.

The earlier trial reported 305 ps of skew and needed 5,142 hold buffers. The
tree report and the skew path show where the 305 ps comes from::

    [INFO CTS-0011]  Clock net "clk" for macros has 33 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2016 sinks.
     364.30 source latency u_opqueue/above_source[29]_reg/CLK ^
     -97.57 target latency .../gen_source[2].gen_bank[2].u_slot_gate.u_icg/CLK ^

The tree builder counts every clock gate as a macro sink and clocks the 33
gates from a short tree of their own, while the free registers sit six
buffers deep. The 305 ps is the distance between a gate's clock pin and a
register, that is the clock gating check of the gate's enable, not a skew
between registers. The registers themselves spread over about 120 ps at SS.
The hold repair of the trial saw about the same number of failing endpoints
as the present run (2,072 against 2,347). The SRAM inputs need 50 ps of hold,
and the input ports count from the mean arrival, so most of these endpoints
are real. The trial fixed them with chains of ``BUFx2`` only, since the
platform's delay cells (``HB*xp67``) are barred by the ``*xp*`` dont-use
pattern.

The following changes were made:

- the delay cells are freed for hold repair alone and barred again after it,
- every register branch (the free registers and each clock gate's flops) is
  measured on a sample of its flops, and a chain of ``BUFx4`` ahead of the
  gate, or ahead of the register tree's root buffer, lifts its middle
  latency to the latest branch (28 buffers),
- the SRAMs join an ungated leaf only, since the earlier script could hang
  one on a gated leaf.

The following table compares the trial with the present tree. Latencies are
at SS on placement parasitics, sampled on 12 flops of each of the 34 branches
(``build/oban_simd/reports/clock_balance.rpt``).

=============================== ============= ==============
Figure                          trial         present
=============================== ============= ==============
report_clock_skew (setup)       304.7 ps      334.4 ps
register latency, SS            not measured  379 to 486 ps
branch middles, SS              not measured  426 to 454 ps
failing hold endpoints          2,072         2,347
hold buffers                    5,142         1,420
lockup latches                  6,583         33
cell area                       10,369.7 um2  8,952.5 um2
WNS / hold after repair (ps)    0.0 / +7.8    +39.4 / +8.0
=============================== ============= ==============

``report_clock_skew`` still reads the gate pins against the registers, so
its figure stays near 300 ps. The balance step brought the branch middles
from 399 to 444 ps down to a spread of 29 ps, but the spread inside a gated
tree (up to 100 ps on the collector slot gates) is left as the builder made
it.

2. Scan lockups
---------------

The chains are stitched by clock branch and then by position, which gives
33 changes of branch. The first run of ``cts.tcl`` found only 7, because the
chain walk stopped wherever placement repair had put a buffer on a flop
output or on a ``scan_in`` port. The walk in ``flow/lib/scan.tcl`` now
follows buffers and reports the length of each chain::

    chain 0: 633 flops walked
    ...
    chain 15: 634 flops walked
    lockup latches 33

Each lockup is a ``DLLx1_ASAP7_75t_L`` named ``lockup_<chain>_<n>``, clocked
from the leaf of the flop before it. They are latches, so sign-off's
structure check needs them listed under ``[[allow]]`` (section 5).

3. Global route
---------------

Global routing uses M2 to M5 for signals and M4 to M5 for clocks. The first
run never finished. ``scan_en`` is held low in ``func.sdc``, so no repair had
buffered it::

    [WARNING GRT-0281] Net scan_en has a large fanout of 10142 terminals.

The global-route stage now lifts that case analysis for one ``repair_design``
(481 buffers on ``scan_en`` and ``test_mode``) and sets it again. The next
run spent its passes dropping the double-spacing rules of the tree's root
nets two at a time (``GRT-0273``), so those rules are now taken off before
routing.

The congestion map of a 10-pass run showed where the remaining overflow
lay. The following table gives the overflow per 20 um of width and 20 um of
height (H only, the rows below y = 100 um; above it nothing overflows).

======= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
y (um)  0     20    40    60    80    100   120   140   160   180   200   220
======= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
80      79    43    230   174   10    97    240   48    262   68    0     42
60      3     0     381   354   1     324   330   1     194   150   0     0
40      0     0     668   684   0     640   612   0     62    49    0     0
20      0     0     546   529   0     564   560   0     269   253   0     0
0       0     0     666   627   0     113   97    0     636   637     0   0
======= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Nearly all of it (9,787 of 10,637 markers) lies in gcells of zero capacity
over the three pairs of touching SRAM columns (x = 43 to 77, 103 to 137,
163 to 197 um). The SRAM LEF blocks M1 to M4 over the whole macro, so below
the macro tops a channel has no horizontal tracks to its neighbour. 645
nets have pins in two channels (collector logic, ``bank_read_data``, the
bank address buffers and 75 gated clock leaves). Each needs a U-shaped
route out of one channel and into the other, which pattern routing never
builds and maze routing reached only after dozens of passes of 60 to 90 s.

The first change tried was a ``BUFx4`` placed 3 um above the macro tops in
each channel with loads away from a net's driver (746 buffers on the 645
nets), so that every piece of the net is an L, together with a layer
adjustment of 0.15 on M2 to M5 in place of 0.3. The following table gives
the overflow left after the first passes.

============================== ============= ===============
Run                            passes        total overflow
============================== ============= ===============
adjustment 0.3                 10            17,697
adjustment 0.15                10            1,713
0.15, channel buffers          10            678
============================== ============= ===============

The buffers treat the symptom. The cause is the floorplan: two macros
stacked at the south edge close M1 to M4 between neighbouring channels for
84 um. The buffers were dropped, and the adjustment of 0.15 was kept.

4. Two Rows of Macros
---------------------

Banks 0 and 2 of every slice now stand at the south edge and banks 1 and 3
at the north edge, flipped (R180, MX) so that their address and clock pins
face the middle. The strip between the rows is open from one slice to the
next. On the 52,808-cell netlist, placement gave WNS +40.7 ps and the tree
+38.5 ps with hold +1.7 ps. Global routing still needed extra passes, so a
two-pass run on the tree's database wrote the congestion map. The
following table gives its overflow per 20 um square (H and V together).

======= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
y (um)  0     20    40    60    80    100   120   140   160   180   200   220
======= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
140     963   0     1141  1153  0     1342  1879  0     1317  989   0     999
120     0     0     221   168   0     360   336   0     210   203   0     0
100     0     0     202   175   0     30    31    0     95    91    0     0
40      0     0     0     0     0     0     4     0     1     0     0     0
20      0     0     0     0     0     2     1     0     0     0     0     0
======= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The whole of the 12,058 lies in the north macro band, over the macro
columns. The nets named most often show two causes::

    y >= 140 um: xo_data 2123, wb_data 2054, so_data 1942, iss_op 1069, scan_in 589
    y <  140 um: u_writeq/* 1484, write-queue clock leaves 59 to 62 each

Ports stood above the macros, and a pin there has no horizontal track
below it down to the macro's foot. The write queue had been placed in the
north channels, and its nets from one channel to the next could not cross
the macros. The ports now stand above the channels only, with the control
ports at the inner ends of the two middle channels, and each channel
carries a soft blockage, so that global placement keeps logic out of it
and the legalizer can still put buffers there.

5. Present Netlist
------------------

The RTL with the LOAD op and lane booking gives 54,179 cells (10,231
flops), so the die grows to 240.084 x 156.060 um. The worst path at global
placement runs from the issue register through the streams and the bank
arbiter to the op queue's order counters (-304 ps), and repair closes it.

======================= ========= ========== ======== ============
Stage                   WNS (ps)  TNS (ps)   hold     area (um2)
======================= ========= ========== ======== ============
global placement        -304.0    -16,336.6  +1.3     8,441.5
scan stitching          -320.0    -19,056.8  +6.3     8,440.9
after repair_timing     +43.6     0.0        +6.5     8,467.2
======================= ========= ========== ======== ============

The chains are 639 to 640 flops with 33 changes of clock branch. The
channels hold only scattered buffers (``runs/oban_simd_place.png``).

Global routing of this placement after its tree ran all 50 extra passes
and stopped on 61 gcells of overflow, all on ``clk``::

    M4   772218   241983   30.87%   2 / 0 / 52
    M5   760250   117008   15.39%   0 / 1 /  9

The clock pin stood above the middle pair of macros, and the first buffer
of the tree's balance chain stood in the channel beside them, so the only
path between them was a U below the macro row. The clock pin now stands at
the inner end of the east middle channel, 18 um from the middle.

6. Clock Pin in a Channel
-------------------------

The following table gives the run with the clock pin moved, on the same
netlist.

======================= ========= ========== ======== ============ ==========
Stage                   WNS (ps)  TNS (ps)   hold     area (um2)   overflow
======================= ========= ========== ======== ============ ==========
after repair_timing     +36.9     0.0        +8.0     8,416.1
clock tree              +37.1     0.0        +3.7     9,017.3
global route            +38.1     0.0        +7.9     9,191.1      0
======================= ========= ========== ======== ============ ==========

Global routing reached no overflow after 11 extra passes, and the
incremental route after repair on its parasitics was clean. The tree and
global route took 54 minutes on 8 threads. ``check_clock`` on the tree
gives 119.4 ps of skew at SS and 89.5 ps at FF against the project's bar of
62 ps (182.6 and 114.5 ps on the first floorplan). The SRAM clock pins
arrive 31 to 55 ps after the register mean at FF::

    CHECK_CLOCK FAIL: oban_simd ss, insertion 302.5 to 421.9 ps (mean 356.9), skew 119.4 ps
    CHECK_CLOCK FAIL: oban_simd ff, insertion 170.8 to 260.3 ps (mean 205.9), skew 89.5 ps

The extra passes come from a few port nets whose buffers legalization put
in the channel beside their pin's channel (``wb_data[68]`` at x = 79 um
with its input buffer at x = 42 um, for example). A step that keeps the
cells of port nets in their pin's column of channels was tried on the
tree's database (11 cells moved, none left outside) and is not yet part of
the flow.

7. Detailed Route
-----------------

The first detailed route on this database stopped after 6 minutes, at 20%
of its first pass::

    [WARNING DRT-0418] Term u_vrf.u_bank1/u_ram3/rd_out[9] has no pins on routing grid
    [ERROR DRT-0255] Maze Route cannot find path of net bank_read_data\[927\] in worker of routeBox ( 159600 143640 ) ( 163590 147630 ).
    Error: route.tcl, 34 DRT-0255

Every failing route box (36 of them, on 28 bank data nets and 6 clock
leaves) lay on a macro pin edge, and DRT-0418 had reported 139 of the 141
signal pins of every macro off the routing grid. The macros stood on the
0.27 um row grid, while their M4 pins are 24 nm tall at a 48 nm track
pitch (tracks at 12 nm + 48 nm k), so no track crossed them. Each macro is
now nudged by at most one M4 pitch until a track crosses the middle half
of every signal pin: the south row moves up 12 nm to 0.282 um and the
north row down 24 nm to 113.646 um. The macro legality check of the flow
now counts pins off track, and on the previous floorplan it reports 138 a
macro.

The same run keeps cells on port nets in their pin's column of channels
(section 6). The following table gives its figures at SS.

======================= ========= ========== ======== ============ ==========
Stage                   WNS (ps)  TNS (ps)   hold     area (um2)   overflow
======================= ========= ========== ======== ============ ==========
after repair_timing     +40.3     0.0        +5.8     8,453.0
clock tree              +35.3     0.0        +7.9     9,024.1
global route            +37.6     0.0        +8.0     9,204.5      0
======================= ========= ========== ======== ============ ==========

``check_clock`` on this tree gives 107.3 ps of skew at SS (insertion 294.7
to 402.0 ps) and 74.2 ps at FF, still over the 62 ps bar. Global routing
now needs 4 extra passes instead of 11. The step on port
nets moved 1 cell at placement and 1 after the tree. The detailed route
reported no pin off the routing grid (no DRT-0418).

The detailed route of that database no longer reports pins off the grid,
but its first pass again failed in 36 route boxes, all at three of the
eight macro pin edges (x = 16.7, 43.3 and 163.3 um), 12 boxes each::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_vrf.u_bank0/u_ram0/rd_out[0]
    Failed to find a path between pin u_vrf.u_bank0/u_ram0/rd_out[0] and source aps:
    ( 616 31 3 ) (Idx) / ( 19950 348 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net bank_read_data\[0\] in worker of routeBox ( 15960 0 ) ( 19950 3990 ).

In each failing box the pin edge lies within 0.8 um of the box boundary,
and two of the three columns have an M5 strap, with its via stack down to
the M2 rails at every row, between the pin edge and the boundary. That
cause is a guess and was not tested.

8. Track Through the Pin Centre
-------------------------------

The pin access report of the failing route gave the cause::

    #macroGenAp            = 6672
    #macroValidPlanarAp    = 0
    #macroValidViaAp       = 1112

The SRAM pins are 24 nm squares on M4. A track crossed each pin but 6 nm
off its centre, so no pin had a planar access point, and every pin needed
a via to M3 or M5 on the pin. Where the global route guide of the pin's
gcell held M4 alone, as on the nets of the six failing macros
(``bank_read_data[0]``: one M4 guide from 16.53 to 38.19 um), the maze
route found no path; where the guide also held M3 or M5 it did.

The macro check of the flow now asks for a track through the centre of
every pin (``macro_pins_off_track``); on the previous global-route
database it reports 138 pins a macro. The south macros move up 6 nm to
0.288 um and the north macros down 6 nm to 113.640 um. Moved so on that
database, the macros had 1,112 planar access points and none by via, and
a detailed route (6 threads) passed the point of the earlier failure with
no DRT-0255; it was stopped after its first pass (32,208 violations in
39 minutes).

The whole flow then ran again from the floorplan, on 8 threads. The
following table gives its figures at SS, with the flow's own parasitics.

======================= ========= ========== ======== ============ ==========
Stage                   WNS (ps)  TNS (ps)   hold     area (um2)   overflow
======================= ========= ========== ======== ============ ==========
after repair_timing     +40.4     0.0        +6.0     8,431.9
clock tree              +37.3     0.0        +8.0     9,009.0
global route            +37.8     0.0        +8.0     9,184.5      0
======================= ========= ========== ======== ============ ==========

``check_clock`` on the new tree gives 113.2 ps of skew at SS (registers
297.2 to 410.4 ps) and 82.5 ps at FF, over the 62 ps bar.

The detailed route took 2 h 28 min on 8 threads and ended with no
violation. Its violations after each pass were::

    32,580  6,422  5,813  341  113  93  64  ...  11  9  9  9  5  0

The routed partition has 651,791 um of signal wire (M2 127,833, M3
274,961, M4 182,132, M5 66,863) and 811,670 vias. After extraction with
the platform's rules the flow reads WNS +184.5 ps at SS; read back from
the SPEF in a separate session, the worst hold is -1.7 ps at FF, on an
SRAM write-data pin.

``make check-scan-simd`` on the routed database passes: 16 chains of 639
to 640 flops, all 10,231 scan flops shifted over 768 cycles.

9. First Sign-off Run
---------------------

``signoff run signoff/oban_simd.toml`` on the routed database, before any
ECO, ended in 40 minutes (-j 8)::

    SIGNOFF FAIL oban_simd (not signed off): 23 passed; failed: structure,
    slack, clocks, electrical, record; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

- Passed: lock, placement, size, design, grid, macros, crossings,
  coverage, rtl, parasitics, corners, lvs, equiv, bench, exceptions,
  constrained, sdc, routing, power (104.68 mW), gatesim, ir, drc and
  mutants. ``drc`` ran the deck on 80 of the die's 400 windows and did not
  judge 18,880 markers in 12 rules that stock blocks break too.
- ``structure`` failed on the 33 lockup latches and the 30 unread bits of
  ``cfg_wdata``. Both are now listed under ``[[allow]]`` with their
  reasons, and ``--only structure`` then passes (7 of 7).
- ``electrical`` failed on slew: 60 pins over 320 ps at SS, the worst the
  clock pins of lockup latches (``lockup_2_5/CLK``, 360.8 ps), which stand
  at a chain's crossing far from the leaf cluster that clocks them, and
  on 7 ports that meet logic with no buffer (``scan_en``, ``test_mode``
  and five scan inputs), which placement's port buffering skipped.
- ``clocks`` failed on clock slew at the sinks at TT: 45 of 10,264 pins
  over 60 ps, the worst ``lockup_2_5/CLK`` at 347.5 ps. Read with the
  flow's parasitics at SS, the 33 lockup latches lead (111 to 361 ps),
  followed by flops of ``u_execute/ex1_operand`` at about 120 ps.
- ``slack`` failed in the shift mode only: hold from ``scan_en`` to 5
  scan-enable pins, -49.6 ps at SS, -34.8 ps at TT and -22.1 ps at FF.
  Every functional check of setup and hold passed; the worst setup slack
  was +35.4 ps.
- ``record`` failed because ``runs/signoff.csv`` has no row yet; a run
  with ``--record`` writes it.

10. First ECO
-------------

``flow/oban_simd/eco.tcl`` is the ECO stage for these misses: a buffer at
each input that drives anything but one buffer or delay cell, a clock buffer
beside each lockup latch, slew repair against 300 ps, and functional hold
repair where it fails. It works on the routed database with its unchanged
cells locked and routes again only the nets of new, resized or moved
cells. Two earlier starts were stopped: the first buffered every input
whose single load was a hold delay cell (304 ports), the second also
buffered the 30 unread ``cfg_wdata`` bits. The third, on 8 threads, gave::

    eco: 7 port buffers, 33 lockup clock buffers
    [INFO RSZ-0034] Found 25 slew violations.
    [INFO RSZ-0038] Inserted 43 buffers in 25 nets.
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    eco: 89 new or changed cells, 73 nets to route again

and its detailed route stopped 7 minutes in, at 50% of the first pass::

    [ERROR DRT-1231] Pin u_collectors/gen_collector\[0\].u_collector/gen_source\[1\].gen_bank\[3\].data\[163\]_reg/SE does not have access point

The pin is a scan-enable pin on the ``scan_en`` tree, whose port net the
stage had cut behind a new buffer. No ``eco.odb`` was written, so the GDS,
the views and sign-off still read the routed database of section 8.

The shift-mode hold is not repaired by the stage: the functional SDC sets
its port delays with reference pins, which OpenSTA cannot unset, so one
session cannot change to the shift constraints; and with the scan controls
free under the functional constraints, 9,206 endpoints fell inside a 23 ps
hold margin.

11. ECO That Routed
-------------------

Five changes made the stage route (``make simd-eco`` as of ``779b26c``):

- Each lockup latch moves beside its launching flop, on that flop's leaf
  net, with a buffer driving the long scan wire; the clock buffer of
  section 10 would have seen the same long clock wire at its input.
- A leaf buffer whose sinks read over 70 ps at SS is sized up (18 of them,
  to BUFx12f or BUFx16f).
- Shift-mode hold: the functional and shift SDCs give ``scan_en`` the same
  minimum input delay from the mean clock arrival, the same hold margin
  and derates, and ``scan_en`` reaches only scan-enable pins, so with its
  case analysis taken off the functional session times exactly the shift
  mode's ``scan_en`` paths; hold repair then fixed them.
- Fill goes in before detailed routing, as in the routing stage.
- A pin without access point is listed by the make rule from the log,
  since ``detailed_route``'s error carries only its code, and the next run
  routes that cell's nets again. The first run stopped on the same pin as
  in section 10 (``...gen_bank[3].data[163]_reg/SE``, whose net the stage
  had not changed); the second, with that pin listed, routed with 0
  violations after 5 passes (2,888 after the first).

Its sign-off (``signoff run signoff/oban_simd.toml -j 8 --record``, started
on that database) passed shift-mode hold, the lockups' clock slew and the
seven input ports, and found:

- slew up to 593.8 ps at SS on the scan inputs that the lockups' buffers
  drive over the long scan wire (11 pins at SS);
- ``scan_out[15]`` driven by ``so_valid_reg``, whose output also feeds an
  inverter, with no buffer;
- 2 functional hold misses at SS (-5.5 ps), 7 at TT and 38 at FF (-23.8
  ps, ``u_writeq/in_data[249]_reg`` to ``entry_data[505]_reg``), where the
  stage had timed the nets it changed with no wire;
- clock slew 116.1 ps at TT on ``u_writeq/entry_reg[3]_reg/CLK`` (2 pins
  over 60 ps);
- static drop on VSS 0.523% (at most 0.5%) at ``clkbuf_leaf_51_clk_regs``,
  which the stage had made BUFx16f.

12. ECO in Two Rounds
---------------------

The stage now runs twice (``eco_1.odb``, then ``eco.odb``, the hand-off):

- a buffer every 40 um along each lockup's scan wire;
- a buffer at every output that logic drives;
- no buffer removal in timing repair;
- in the second round, on the first round's extracted parasitics: leaf
  buffers at most BUFx12f (those made BUFx16f go back), and a clock buffer
  of its own at each sink still over the bound.

A first start of this version skipped all 33 lockups, since on the routed
database each lockup already hangs on its launching flop's leaf net, far
from it; a latch now counts as moved only when it stands beside that flop.

The first round was run with the pin of section 11 already listed, as the
make rule's second run would have it, and routed with 0 violations after 5
passes (3,907 after the first)::

    eco: 18 port buffers, 33 lockup latches moved to their launching flops
    eco: 18 leaf buffers sized up
    [INFO RSZ-0038] Inserted 43 buffers in 24 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.       (functional)
    [INFO RSZ-0032] Inserted 2 hold buffers.       (scan_en free)
    eco: 245 new or changed cells, 185 nets to route again

The second round, on the first round's extracted parasitics, took six leaf
buffers back to BUFx12f, gave ten sinks a clock buffer of their own (the
worst at 202.0 ps at SS, ``u_writeq/entry_data[899]_reg``), inserted 9 slew
buffers and 43 hold buffers, and found no hold miss after that. Its detailed
route came down to 1 violation after 7 passes and to 0 after 19. The
stage's own report of ``eco.odb``::

    eco: wns_ps 38.8 tns_ps 0.0 hold_ps 0.1 area_um2 24849.4 utilization 96.6%

Its sign-off (``signoff run signoff/oban_simd.toml -j 8 --record``) shows
what the second round mended and a new fault::

    SIGNOFF FAIL oban_simd (not signed off): 18 passed; failed: gatesim,
    equiv, rtl, structure, power, clocks, electrical, record; open: ir,
    slack

- drc, lvs, routing and mutants pass.

- ``electrical`` and ``clocks`` now pass on every item; only their
  pending rows are left to remove.
- ``slack`` has 4 functional hold misses at FF, the worst -5.1 ps
  (``u_writeq/in_data[29]_reg`` to ``entry_data[285]_reg``, a register
  that the round gave its own clock buffer); setup passes.
- ``rtl`` and ``equiv`` fail on a loop through ``scan_out[9]`` and on
  ``u_execute/ex1_operand[460]_reg``, ``structure`` on that loop and on
  drivers that can fight on ``scan_out[9]``, and ``gatesim`` on ``st_data``
  and ``st_mask`` bits in every test; ``power`` and ``ir`` could not run,
  since their workload fails on the netlist.

The cause is a name. The net that chain 9's last flop drives, which also
feeds functional logic through ``load_slew9012``, was named ``scan_out[9]``.
The first round moved the port to a new net behind a new buffer, and
``write_verilog`` then joined the inner net to the port by name, so the
netlist reads the buffer's output back into its input and into that logic.
The database's connectivity is right, its Verilog is not. The stage now
renames such an inner net (``0d1af18``); that fix has not been run.

13. ECO Rerun With the Name Fix
-------------------------------

Both rounds were run again by the make rule (``make simd-eco``) with the
inner net renamed behind a new port buffer (``0d1af18``) and with the
functional hold repair at the flow's 10 ps margin (``61a93ae``). The
partition's synthesis now reads only its own file list
(``rtl/oban_simd.f``), so the top's store RTL change no longer reruns it;
the rerun gave a byte-identical netlist.

Round 1 stopped on DRT-1231 at the same scan-enable pin as before, and its
second run routed with 0 violations after 5 passes (4,065 after the
first)::

    eco: 18 port buffers, 33 lockup latches moved to their launching flops
    eco: 18 leaf buffers sized up
    [INFO RSZ-0038] Inserted 43 buffers in 24 nets.
    [INFO RSZ-0032] Inserted 144 hold buffers.     (functional, 10 ps margin)
    [INFO RSZ-0032] Inserted 2 hold buffers.       (scan_en free)
    eco: 387 new or changed cells, 320 nets to route again

Round 2 took six leaf buffers back to BUFx12f, gave nine sinks a clock
buffer of their own and inserted 94 hold buffers; its detailed route came
to 0 violations after 35 passes (967 after the first). Stage report::

    eco: wns_ps 41.4 tns_ps 0.0 hold_ps 8.0 area_um2 24849.4 utilization 96.6%

Its sign-off (``signoff run signoff/oban_simd.toml -j 8 --record``)::

    SIGNOFF FAIL oban_simd (not signed off): 19 passed; failed: gatesim,
    equiv, rtl, structure, power, clocks, record; open: ir, slack

- rtl, equiv, structure, gatesim and power now pass on every item; each
  failed only because its pending row had nothing left to cover, and the
  rows are removed. The name fix works: ``eco_port_buffer_17`` drives
  ``scan_out[9]`` from ``eco_port_inner_17``.
- drc, lvs, routing, electrical and mutants pass.
- ``slack`` misses hold at FF by 2.1 ps in both modes, at
  ``u_writeq/entry_data[899]_reg`` (D and SI), a register that round 2 gave
  its own clock buffer. The round's hold repair saw that buffer's wires as
  estimates.
- ``clocks`` fails on one sink's slew at TT, 63.5 ps against 60 ps
  (``u_writeq/entry_data[285]_reg``). The stage sizes leaf buffers against
  70 ps at SS, on the assumption that SS slew stays above TT slew by that
  ratio; on this wire-dominated leaf the two are nearly equal, so the
  stage saw no miss.
- ``ir`` reads 0.576% on VSS (at most 0.5%) at ``clkbuf_leaf_51_clk_regs``,
  a BUFx12f among the first round's hold buffers, against 0.523% on the
  first ECO database.
- ``record`` fails because this database is not the hand-off; its row was
  not kept.

14. Third ECO Round
-------------------

The make rule now runs three rounds (``a1e602e``): the third reads round
2's database and parasitics and repairs what still misses. Round 2's
outputs were copied to the ``eco_2`` names that the new rule gives them,
with the stamp that the rule computes for them, and the third round ran
from them. It added no clock buffer, inserted 8 hold buffers for 7
endpoints, and routed with 0 violations after 6 passes::

    eco: wns_ps 41.6 tns_ps 0.0 hold_ps 8.0 area_um2 24849.4 utilization 96.6%

The views, one session a corner, read hold of +7.3 ps at SS, +4.0 ps at TT
and +5.5 ps at FF (-2.1 ps at FF on the two-round database).

Its sign-off (``signoff run signoff/oban_simd.toml -j 8 --record``, with
the pending rows of ``a1e602e``)::

    SIGNOFF FAIL oban_simd (not signed off): 19 passed; failed: gatesim,
    equiv, rtl, structure, power, slack, clocks, record; open: ir

- ``slack`` passes on every item: setup and hold in both modes at every
  corner. Only its pending row was left, and it is removed.
- ``rtl``, ``equiv``, ``structure``, ``gatesim`` and ``power`` failed only
  on their pending rows, which this run still had; they are removed.
- ``clocks`` still fails on ``u_writeq/entry_data[285]_reg`` (63.5 ps at
  TT), which the stage cannot see with its SS limit; the fix is to size
  leaf buffers against TT slew, which reruns every round.
- ``ir`` reads 0.576% on VSS (at most 0.5%), 4.04 mV at
  ``clkbuf_leaf_51_clk_regs``, as on the two-round database; VDD passes.
- ``record`` fails: no row is kept while the partition is not signed off.
- drc, lvs, routing, electrical, bench and mutants pass.

The project's own checks on this database:

=========================== ======================================= ======
Check                       Result                                  Status
=========================== ======================================= ======
``make check-scan-simd``    16 chains of 639 to 640 flops, 10,231   pass
                            flops shifted over 768 cycles, 141 s
``make check-clock-simd``   skew 115.3 ps at SS (297.2 to 412.5     fail
                            ps), 80.6 ps at FF, against 62 ps
``make check-vt``           SLVT 0.4% in the partition (0.0% in     pass
                            the top's unrouted clock-tree
                            database), against 32%
=========================== ======================================= ======

15. Clock Rounds
----------------

Two misses of the three-round database were on the clock leaves. The VSS
drop of 0.576% sat on one row at ``clkbuf_leaf_51_clk_regs``, a BUFx12f
that clocks two SRAMs (25 fF a clock pin) and drew 30.8 uW, against 19.8 uW
for the next leaf buffer. It stands 5 um from both VSS straps, so its
current runs along the 18 nm rails; the row's drop rose from 0.8 mV to
4.0 mV over 5 um. The clock slew miss was a wire-dominated leaf that the
rounds judged at SS against 70 ps, where SS and TT slew are nearly equal.

A new stage script (``flow/oban_simd/eco_clock.tcl``) reads the TT views as
a third corner. It splits every leaf buffer that clocks more than one SRAM,
one buffer per SRAM with the sinks nearest to it, and gives a register
whose clock slew at TT is over 55 ps a clock buffer of its own. It then
repairs timing and routes as the ECO rounds do. A dry run (``ECO_DRY=1``)
on the three-round database reported one leaf to split and three sinks
over the bound. The SRAM clock pins read up to 76.0 ps at TT but are not
judged by sign-off (10,264 of 10,280 clock pins are).

The first clock round (``eco_3.odb`` to ``eco_4.odb``)::

    eco: clkbuf_leaf_51_clk_regs (BUFx12f_ASAP7_75t_L) split:
         u_vrf.u_bank3/u_ram0+2 at (49.2, 104.5); u_vrf.u_bank1/u_ram1+5 at (66.0, 101.8)
    eco: u_writeq/entry_data[285]_reg/CLK 63.5 ps, own clock buffer
    eco: u_writeq/entry_reg[8]_reg/CLK 59.6 ps, own clock buffer
    eco: u_writeq/entry_data[668]_reg/CLK 55.8 ps, now 54.3 ps
    eco: 30 new or changed cells, 57 nets to route again
    eco_4: wns_ps 41.6 tns_ps 0.0 hold_ps 1.9 area_um2 24849.4 utilization 96.6%

It routed with 0 violations. ``signoff run --only slack,clocks,ir`` on it:
``slack`` passes all 36 items (hold +2.0 ps at FF, at an SRAM data input
behind a sibling of the split leaf), ``ir`` passes on both rails, and
``clocks`` fails at ``u_writeq/entry_data[668]_reg`` with 86.6 ps at TT. The
sink buffer of ``entry_reg[8]`` hangs on the same leaf net, whose sinks
span 110 um, so the net was routed again. Its route came back with 105 M2
and 115 M3 segments in place of 28 and 25 (27.6 fF of wire against 24.2),
and the far sink's slew rose from 55.8 to 86.6 ps.

So a second clock round (``eco_4.odb`` to ``eco_5.odb``) repairs what the
first one's routes added, as the third ECO round did for the second. Its
first run stopped on creating ``eco_clock_sink_buffer_1``, which the first
clock round had made; a sink buffer now takes the first free name
(``13dbb22``). The first clock round met no such name, so its database was
kept and its stamp computed again by hand for the changed script; a clean
build runs it again. The second clock round::

    eco: u_writeq/entry_data[668]_reg/CLK 86.6 ps, own clock buffer
    [INFO RSZ-0032] Inserted 6 hold buffers.
    eco: 7 new or changed cells, 7 nets to route again
    eco_5: wns_ps 41.2 tns_ps 0.0 hold_ps 8.0 area_um2 24849.4 utilization 96.6%

It routed with 0 violations after 2 passes. Its sign-off
(``signoff run signoff/oban_simd.toml -j 6 --record``, with the pending rows
of ``oban_simd:ir``, ``oban_simd:clocks`` and ``oban_simd:record`` taken
out) passed lock, placement, size, structure, design, grid, macros,
crossings, equiv, lvs, rtl, electrical, parasitics, corners, bench, power,
exceptions, clocks, constrained, sdc, ir, routing and coverage, and failed
slack::

    fail hold/func/FF: -0.015946 ns (at least 0), u_writeq/in_data[156]_reg/QN
         to u_writeq/entry_data[668]_reg/D; 1 of 21712 endpoints miss

The register's new clock buffer hangs on the far end of the rerouted leaf,
and the round timed it before its wires were routed, so its clock arrives
later than the repair saw. The run was stopped before drc, gatesim and
mutants, and a third clock round (``eco_5.odb`` to ``eco.odb``) repairs
hold on the routed parasitics. It found nothing to split and no sink over
the bound, inserted 2 hold buffers, and routed with 0 violations after one
pass::

    eco: wns_ps 41.2 tns_ps 0.0 hold_ps 8.0 area_um2 24849.4 utilization 96.6%

16. Sign-off of the Hand-off
----------------------------

``signoff run signoff/oban_simd.toml -j 8 --record`` on the third clock
round's database and its GDS, with the pending rows of ``oban_simd:ir``,
``oban_simd:clocks`` and ``oban_simd:record`` taken out. Main's RTL by then
had the store grant, so the run was made in a worktree at ``13dbb22`` (the
RTL before the grant) with the flow of ``2404898``::

    SIGNOFF PASS oban_simd: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    figures: setup_slack_ns=0.04119 hold_slack_ns=0.008005 power_mw=104.72
    cell_area_um2=9232.3 wire_length_um=6.5654e+05 timed_endpoints=54803

Every check that applies passes, slack on all 36 items, clocks on all 10,
ir on both rails, drc, lvs, routing, gatesim and mutants among them. The
figures are recorded in ``runs/signoff.csv``. The table gives the misses of
each database against the hand-off.

=================== =========================== ============================
Database            Sign-off misses             Figures
=================== =========================== ============================
``eco_3``           clocks, ir                  63.5 ps TT slew, VSS 0.576%
``eco_4``           clocks                      86.6 ps TT slew, hold +2.0 ps
``eco_5``           slack                       hold -15.9 ps at FF
``eco`` (hand-off)  none                        hold +8.0 ps, setup +41.2 ps
=================== =========================== ============================

The project's own checks on the hand-off:

=========================== ======================================= ======
Check                       Result                                  Status
=========================== ======================================= ======
``make check-scan-simd``    16 chains of 639 to 640 flops, 10,231   pass
                            flops shifted over 768 cycles, 145 s
``make check-clock-simd``   skew 109.2 ps at SS (297.2 to 406.4     fail
                            ps), 80.6 ps at FF, against 62 ps
``make check-vt``           SLVT 0.4% in the partition (0.0% in     pass
                            the top's unrouted clock-tree
                            database), against 32%
=========================== ======================================= ======

The views for the top (``make simd-views``) were not written again from
this database; those of section 14 are of the three-round one. Each clock
round that changes a clock net times the change before its wires are
routed, so the flow needs one more round after it to repair hold on routed
parasitics. The ECO stage's header comment still speaks of two rounds.
This hand-off is of the RTL before the store grant: the partition must be
hardened again for ``so_grant``.

17. Store Grant, Lane Stall and Store Pace
------------------------------------------

The partition was hardened again from synthesis on the RTL with the store
grant (``so_grant``), the lane stall (OBAN-CU Design Review, W9) and the
store pace (W10), on 8 threads. The lane stall moves the 1,214 EX1 and EX2
data registers behind a clock gate of their own.

A first run, on the RTL with the lane stall alone (``ab1464a``), left hold
at -305.6 ps after the tree and -195.6 ps after hold repair, on 1,950
endpoints at SRAM data inputs::

    [INFO RSZ-0046] Found 1950 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -305.601 | -88595.234 | u_vrf.u_bank2/u_ram3/wd_in[47]
        final |     177 |      13 |            0 |    +1.9% | -196.020 | -15780.595 | u_vrf.u_bank2/u_ram3/wd_in[17]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The tree step hung each SRAM's clock pin on the leaf net of the nearest
ungated register. With the EX registers gated, only 900 registers were left
on the free branch, none of them near the south SRAM row, so six south
SRAMs shared leaves 40 to 120 um away (``clknet_leaf_90`` clocked four
SRAMs and 10 registers). ``u_vrf.u_bank2/u_ram3`` was clocked at 722.7 ps,
against 157 to 480 ps at the registers. Its global route also needed over
40 extra router passes, and the run was stopped there.

Each SRAM now gets a clock buffer of its own (BUFx4) beside its clock pin,
fed from the net that drives the nearest free leaf buffer, so that it stands
at the registers' depth (``flow/oban_simd/cts.tcl``, ``ae8c115``). The
following table gives the run on the present RTL (54,611 cells, 10,235
flops and 34 clock gates after synthesis) with that tree, at SS.

======================= ========= ========== ======== ============ ==========
Stage                   WNS (ps)  TNS (ps)   hold     area (um2)   overflow
======================= ========= ========== ======== ============ ==========
after repair_timing     +40.4     0.0        +10.6    8,478.8
tree, before repair     -37.9     -1,082.4   -80.2    8,778.3
clock tree              +38.4     0.0        +7.9     9,006.2
global route            +37.6     0.0        +8.0     9,182.5      0
======================= ========= ========== ======== ============ ==========

The floorplan is 578 rows again (156.600 um, 52.6% at the start), and global
routing needed 4 extra passes. With the lane stall alone the partition had
two rows fewer (156.060 um) and started at 53.0%.

The detailed route took 1 h 03 min on 8 threads and ended with no
violation after 12 passes. Its violations after each pass were::

    32,324  7,414  6,154  475  101  60  38  23  22  22  19  19  0

The routed partition has 638,212 um of signal wire (M2 123,659, M3
267,686, M4 174,114, M5 72,752) and 804,756 vias. With the flow's own
parasitics the routed database reads WNS +173.1 ps at SS and a worst hold
of -50.5 ps, which the ECO rounds repair on extracted parasitics.

The first two ECO rounds routed with no violation (round 1: 414 new or
changed cells, 3,816 violations after the first pass and 0 after 6; round 2:
156 cells, 934 and 0 after 5)::

    eco_1: wns_ps 39.0 tns_ps 0.0 hold_ps 8.0 area_um2 24978.6 utilization 96.7%
    eco_2: wns_ps 38.6 tns_ps 0.0 hold_ps 2.6 area_um2 24978.6 utilization 96.7%

The third round stopped at once::

    Error: eco.tcl, 241 eco: lockup_7_16 has no launching flop on its D input

The stage traces a lockup latch's data input back through buffers to its
launching flop, looking at eight drivers at most. After the second round,
the input of ``lockup_7_16`` sat behind eight buffers (six wire buffers,
one of them new in that round, and two hold buffers), so its flop was the
ninth driver. The trace now looks at up to 16 (``8531759``). The first
two rounds were kept, since the change does not alter what they did, and
their stamps were computed again by hand for the changed script; a clean
build runs them again. The third round then inserted 7 hold buffers and
routed with no violation after 3 passes (29, 3, 0)::

    eco_3: wns_ps 38.4 tns_ps 0.0 hold_ps 8.0 area_um2 24978.6 utilization 96.7%

The first clock round found no leaf buffer to split, since every SRAM now
has a buffer of its own, and one sink over 55 ps at TT (57.1 ps), which it
gave a clock buffer of its own. It routed with no violation after 2 passes
(35, 0). The second and third clock rounds found nothing to change, yet
each still ran a full detailed-route pass of about 8 minutes, which a
round with no change could skip::

    eco_4: wns_ps 38.4 tns_ps 0.0 hold_ps 8.0 area_um2 24978.6 utilization 96.7%
    eco_5: wns_ps 38.2 tns_ps 0.0 hold_ps 8.0 area_um2 24978.6 utilization 96.7%
    eco:   wns_ps 38.2 tns_ps 0.0 hold_ps 8.0 area_um2 24978.6 utilization 96.7%

The views were written from ``eco.odb``, one session a corner. Their own
reports (functional SDC without ``set_driving_cell``, ports ideal) give::

    ss: wns_ps 38.9 tns_ps 0.0 hold_ps -2.1
    tt: wns_ps 191.9 tns_ps 0.0 hold_ps 7.7
    ff: wns_ps 269.5 tns_ps 0.0 hold_ps 8.0

The -2.1 ps at SS is from ``scan_in[3]`` to a scan input in the write
queue, timed in that session against an ideal port.

The project's own checks on the hand-off:

=========================== ======================================= ======
Check                       Result                                  Status
=========================== ======================================= ======
``make check-scan-simd``    16 chains of 639 to 640 flops, 10,235   pass
                            flops shifted over 768 cycles, 91 s
``make check-clock-simd``   skew 149.9 ps at SS (320.9 to 470.7     fail
                            ps), 99.3 ps at FF, against 62 ps
``make check-vt``           SLVT 0.7% in the partition, 0.0% in     pass
                            the top's placed database, 0.6%
                            overall, against 32%
=========================== ======================================= ======

The skew is worse than the 109.2 ps of the earlier hand-off. The SRAMs'
own clock buffers stand one buffer below the leaf level, so the SRAM clock
pins arrive 71 to 72 ps after the register mean at FF. Feeding those
buffers one level higher in the tree is the next step for the skew.

Its sign-off (``signoff run signoff/oban_simd.toml -j 12 --record``, 13
minutes) passes 25 checks and fails two::

    SIGNOFF FAIL oban_simd (not signed off): 25 passed; failed: ir, clocks;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: setup_slack_ns=0.038205 hold_slack_ns=0.003656 power_mw=104.51
    cell_area_um2=9233.5 wire_length_um=6.4153e+05 timed_endpoints=54827

``slack`` passes all 36 items (setup +38.2 ps, hold +3.7 ps), and so do
equiv, rtl, lvs, drc, routing, gatesim, electrical and mutants. The misses:

- ``ir``: static drop 0.633% on VDD and 0.632% on VSS (at most 0.5%), both
  at SRAM clock buffers of the new tree (``sram_clock_u_vrf_u_bank2_u_ram3``
  at 4.43 mV). Each drives one SRAM clock pin (about 25 fF) from wherever
  legalisation put it beside the pin, and the earlier hand-off's miss of
  section 15 had the same cause at a leaf buffer that clocked two SRAMs.
  The buffers must stand beside an M5 strap.
- ``clocks``: port skew 91.8 ps at SS (at most 62.5 ps) at
  ``u_writeq/in_pass[0]_reg``, which the second ECO round gave a clock
  buffer of its own for its slew (106.2 ps at TT); it now arrives 92 ps
  after the mean of the 893 port registers. A port register needs its slew
  repaired on its leaf, not by a buffer of its own.

``runs/signoff.csv`` now holds this run's figures; the signed-off figures
of the RTL before the store grant are those of section 16.


18. Not Reached
---------------

The layout picture ``runs/oban_simd_route.png`` (``make simd-route-image``)
is of the hand-off's GDS (``eco.gds``).

Flat timing needs the routed top.
