oban_cu first global route
==========================

1. Run
------

``make cu-global-route`` (``flow/oban_cu/grt.tcl``, no extra passes against
overflow, ``CU_GRT_PASSES=0``) on the clock-tree database of section 7 of
``runs/oban_cu_cts.rst``, on M2 to M7 with the stage's layer adjustments
(M2 0.5, M3 0.4, M4 and M5 0.3, M6 and M7 0.2). The router took 46 s::

    Layer    Resource    Demand   Usage (%)   Max H / Max V / Total Overflow
    M2         470193    305825     65.04%     42 /  2 /  97582
    M3         799150    596075     74.59%      2 / 63 / 216316
    M4         762925    351514     46.07%     21 /  2 /  63219
    M5        1671966    549754     32.88%      1 / 18 /  70458
    M6        2571945    657421     25.56%     31 /  1 /  68772
    M7        3348831   1089397     32.53%      1 / 19 /  26289
    Total     9625010   3549986     36.88%     98 / 105 / 542636

The stage failed, as it must with overflow left, after writing its
reports. Three earlier trials on the same placement with the router's
extra passes were stopped: the routing stage's first version, with the
router's default of 50 passes, after 15 minutes in its fourth pass, and two
runs of 5 passes (with the stage's adjustments, and with about half of
them) after over 50 minutes each.

2. Where
--------

``build/oban_cu/reports/congestion_regions.rpt`` sums the router's congested
gcells by region. The router lists at most 20,000 gcells, so these are the
first 20,000 and not the whole overflow::

    region                        direction   overflow
    east_channel                  vertical       83613
    channel_u_simd2_u_simd1       horizontal     15305
    over_u_simd1                  vertical        7768
    over_u_simd2                  vertical        7712
    over_u_simd2                  horizontal      7273
    channel_u_simd3_u_simd2       horizontal      6892
    over_u_simd1                  horizontal      6619
    channel_u_simd1_u_simd0       horizontal      3974

``runs/oban_cu_congestion.png`` (``make cu-congestion-picture``) shows those
gcells on the clock-tree placement, dark red where a gcell's overflow is 8
or more: the east channel between the pair channels, the middle channel and
the pair channels, and the partitions' area beside them.

The nets in the east channel's congested gcells are, by count, the store's
repeater nets, the store lanes' internal nets, ``u_store/fifo_pass`` and the
partitions' ``so_data``. Every lane's FIFO output (264 bits) and every
partition's ``so_data`` and ``so_mask`` (264 bits) reach the east output
register through one AND-OR (``rtl/cu/oban_cu_store.sv``), and the
register drives the east ports, which take the middle half of the east
edge: eight
264-bit buses, 2,112 wires, run along a 12 um channel that has about 770
vertical tracks on M3, M5 and M7 before derating. Each lane's FIFO, eight
entries of 264 bits stacked along the channel, adds its own read multiplexer
wiring.

3. Cause
--------

- The top cannot be routed on this floorplan and RTL: the east channel's
  vertical demand is a multiple of its capacity, and the overflow is not a
  matter of router settings.
- The fix needs the store's data to cross the east channel once a SIMD
  pair instead of once a source: for example an AND-OR that merges the
  lanes of each pair at the pair's end of the channel, with the output
  register between them, or the lanes' FIFO storage in the horizontal
  channels beside each partition's port edge, where the data arrive. The
  first was made (section 4).
- The middle and pair channels overflow horizontally as well, at a fifth
  of the east channel's figure.

4. Store Lanes Chained in Pairs
-------------------------------

The store's RTL now gates each lane's pass inside the lane and chains the
lanes in pairs along the east channel (lane 0 into lane 1, lane 3 into lane
2), so the east output register takes the OR of two 264-bit buses instead of
eight (``cd2df54``). The testbench gives the same results, cycle for cycle,
and the mutants the same verdicts.

The top was synthesised, placed, given its clock tree and globally routed
again on that RTL, with the same flow and the partition views of the first
ECO database (``make cu-global-route`` in a build folder of its own):

========================================== ============ ============
Figure                                     Before       Chained
========================================== ============ ============
Top cells after synthesis                  60,728       62,010
WNS at SS after placement                  -168.3 ps    -218.8 ps
Clock branches within (ps) of the target   21.3 of 657  14.0 of 613
WNS at SS after the tree and repair        -53.6 ps     -44.8 ps
TNS at SS after the tree and repair        -744.6 ps    -356.3 ps
Global route overflow, total               542,636      284,173
Overflow on M3 (vertical)                  216,316      39,032
East channel, vertical, listed gcells      83,613       28,878
Middle channel, horizontal, listed gcells  15,305       16,573
========================================== ============ ============

The worst path after placement is now ``u_xbar/simd[0]_reg`` to
``u_book/op_ready_reg`` (24 cells), which the tree stage repairs to -44.8
ps. ``runs/oban_cu_congestion_chained.png`` shows the congested gcells. The
east channel still overflows beside ``u_simd1`` and ``u_simd2``, where
lanes 1 and 2 and the east register stand and each lane's FIFO holds eight
entries of 264 bits along the channel. The middle and pair channels
overflow horizontally as much as before.

5. Findings
-----------

- Chaining the store lanes halves the top's overflow, which is still far
  from zero.
- What remains is the store FIFOs' own storage and read multiplexers in
  the east channel, and the horizontal channels' logic (crossbar, reducers
  and write-back multiplexers). Both need floorplan or RTL work before the
  top can route.

6. Not Reached
--------------

Timing repair on the global route, detailed routing, GDS and sign-off of
the top.
