oban_cu first clock tree trials
===============================

1. Setting
----------

Both trials ran ``make cu-cts`` on a placement of the present top RTL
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

5. Findings
-----------

- The builder's own trees across the 680 um die, through 12 um channels,
  are too deep for the 1,250 ps period, before any balance.
- The partition clock pin arrivals of the second trial were not explained;
  they come from the budget view, which has no clock arrival of its own,
  and must be read again on the partition's own timing views.
- The top needs the trunk of specification 7 (along the west and middle
  channels to the four partition clock pins), built by the flow, with the
  builder confined to the leaf nets below it, before branch balance can
  work.

6. Not Reached
--------------

The top's timing repair after the tree, global and detailed routing, GDS
and sign-off were not run.
