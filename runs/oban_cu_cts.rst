oban_cu clock tree
==================

1. Setting
----------

The first two trials ran ``make cu-cts`` on a placement of the present top RTL
(with design review R20), in which the partitions are timed by the budget
view of ``flow/oban_cu/budget.tcl``. That view has no clock insertion
delay, so neither trial can balance the top against the partitions. The
trials were run to find what the tree builder does with the top, and were
stopped before timing repair.

2. Placement With R20
---------------------

``make cu-place`` on that RTL gives, at SS with ideal clocks and the
budget view, before any timing repair::

    worst slack max -221.00
    worst slack min 6.46
    tns max -9473.25

The reducer's head pointer no longer reaches ``op_ready`` (it missed by
303.2 ps before R20). The worst functional path is now
``u_xbar/simd[0]_reg`` to ``u_book/op_ready_reg`` (-205.3 ps, 24 cells),
which crosses the die twice through unrepaired long wires: an
``SDFHx1`` drives 10.4 fF at 108.9 ps of slew, and an ``AND2x2`` in the
branch unit 22.3 fF at 180 ps. The 11 misses from ``u_simd3/so_valid`` into
the store order (-74.0 to -13.8 ps) come from the budget view, which puts
every partition output 625 ps after the clock, while ``so_valid`` leaves a
register of the partition. The 16 ``scan_out`` ports and the scan links
between partitions miss because the flow leaves ``scan_en`` free.

3. First Trial
--------------

The tree builder stopped on its balancing loads, as on the partition::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx5_ASAP7_75t_R.

With ``-dont_use_dummy_load``, it built a macro tree for 45 sinks (the 41
clock gates and the four partitions) and a register tree for 4,813 flops::

    [INFO CTS-0011]  Clock net "clk" for macros has 45 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 4813 sinks.

``report_clock_skew`` then read register arrivals from 339.3 to 952.9 ps
at SS (613.6 ps of skew), the latest in the store FIFO entries of lane 2.
Hold repair found 8,105 failing endpoints, most of them partition inputs,
whose budget view asks no hold against a clock that arrives late at the
top. The trial was stopped there.

4. Second Trial
---------------

The branch balance of the partition (now also in ``flow/lib/clock.tcl``)
measured each branch after the builder, at SS::

    branch                                flops   min_ps   max_ps   mid_ps
    clk (free registers)                   4813    694.9    940.5    817.7
    u_ld/g_entry[3].u_gate/u_icg            268    744.9    754.0    749.5
    u_store/u_lane2/g_entry[0].u_gate/u_icg 264   1019.7   1066.1   1042.9
    u_xbar/g_row[0].u_gate/u_icg            256    787.8    821.2    804.5
    u_simd3 (clock pin + 339.4 ps)            1   1921.7   1921.7   1921.7

The free registers alone spread over 246 ps and reach the top's flops
700 to 940 ps after the clock port, and the partitions' clock pins read
1,310 to 1,582 ps. Balanced to the latest partition, the procedure asked
for 1,961 buffers. The trial was stopped there and nothing of it was
kept.

5. Findings of the First Two Trials
-----------------------------------

- The builder's own trees across the 680 um die, through 12 um channels,
  are too deep for the 1,250 ps period, before any balance.
- The partition clock pin arrivals of the second trial were not explained;
  they come from the budget view, which has no clock arrival of its own,
  and must be read again on the partition's own timing views.
- The top needs the trunk of specification 7 (along the west and middle
  channels to the four partition clock pins), built by the flow, with the
  builder confined to the leaf nets below it, before branch balance can
  work.

6. Placement With the Partition's Views
---------------------------------------

``make cu-place`` on the same RTL, now with the partition's own LEF and its
SS and FF Liberty views (written from the routed partition, one session a
corner), gives before the tree::

    worst slack max -168.25
    worst slack min -36.24
    tns max -168.25

The one failing path runs from ``rst_n`` to ``u_book/op_ready_reg`` through
the reset synchroniser's test bypass, which the flow times because its SDC
leaves ``test_mode`` free. That path exists in the shift mode only, at a
10 ns clock, so from the tree on the flow holds ``test_mode`` low again
(``flow/oban_cu/modes.tcl``); ``scan_en`` stays free. The -205.3 ps of
section 2 came from the budget view.

7. Third Trial: Own Trunk
------------------------

``flow/oban_cu/cts.tcl`` (stage ``cts_tree``) takes every sink off the port
net and builds the upper tree itself, as the clocking section of the
specification asks:

- a root buffer at the clock port, in the west channel beside the middle
  channel;
- 31 taps: one at the centre of each 80 um channel segment of free
  registers, one for each cluster of clock gates, one beside each
  partition clock pin;
- a chain along the channels from the root to each tap, a BUFx12f every
  100 um at most (107 buffers);
- the tree builder (``clock_tree_synthesis -clk_nets``) below each tap and
  each of the 41 clock gates only.

``flow/oban_cu/balance.tcl`` (stage ``cts``) measures 66 branches (21 register taps, 41 clock
gates, 4 partitions) at SS, a
partition at its clock pin plus the 314.8 ps of insertion that sign-off
measured on the routed partition, and rebuilds each branch's delay chain
from the gain its buffers gave in the round before::

    round 0: branch middles 221.7 to 657.4 ps (target 657.4, the east
             store register's gate)
    round 1: 460 buffers, furthest branch 39.0 ps from the target
    round 2: 441 buffers, furthest branch 18.7 ps
    round 3: 441 buffers, furthest branch 21.3 ps

In round 3 the branch middles lie between 642.8 and 678.7 ps and the
partitions' registers at 654.3 to 671.2 ps. Register arrivals at the top
span 566.9 to 745.1 ps; the widest branch is one tap of the middle channel
(``tap_regs_row_339_1``, 481 registers, 566.9 to 745.1 ps), whose tree the
builder made uneven. After the SRF clock pins were hung on the nearest
leaf nets and timing repaired, at SS with placement parasitics::

    worst slack max -53.62
    worst slack min 10.00
    tns max -744.61

The worst paths run from the port ``st_ready`` (input delay 560 ps after
the mean register arrival) to the enables of the store lanes' clock gates,
which are checked at the gate's clock, about 150 ps before the gated
registers' own.

A trial placed each gate's delay chain after the gate instead of ahead of
it. The gate's clock then comes earlier by the chain's delay, and the same
enables missed by 137.2 ps after repair (357.3 ps before it); that change
was not kept.

8. Not Reached
--------------

Global routing is recorded in ``runs/oban_cu_route.rst``. Detailed
routing, GDS and sign-off of the top were not run.
