Verification runs
=================

1. Testbench
------------

The top-level testbench replays the reference model's port traces and
compares every output in every cycle. ``make bench`` builds it with
Verilator and runs the 12 runs and the deliberately broken ``bad_store``
case, which must fail. On the RTL of commit ``350282c`` with the cases of
commit ``61ab1f4`` all 12 runs pass in 2.15 s together, and ``bad_store``
fails at cycle 32 on ``st_data``.

The following figures are printed by the runs and read by ``signoff run
--only bench`` on both levels (15 of 15 items passed on each).

============================ ======== =========== ==========
Figure                       Value    Bound       Run
============================ ======== =========== ==========
lane_ops_per_cycle           31.39    at least 24 workload
store_latency_cycles         8        at most 8   latency
branch_latency_cycles        15       at most 17  latency
============================ ======== =========== ==========

2. Coverage and mutants
-----------------------

``signoff run --only coverage`` and ``--only mutants`` ran on both levels on
the same RTL. The first mutant run of the partition caught 25 of 30 mutants,
one short of the bar; its survivors were compares decided in one bit or bit
group of one lane, a lane-mask write of one wave and pass, bank order inside
one op, forwarding into one collector slot and the reduction stream's
bookkeeping. Stimulus was added to the lane_mask, crossbar, reductions and
conflicts runs, each checked through branches aimed at the exact scalar
value, and the second run gave the figures below.

========== ============================ ================ ================
Level      Check                        First run        Second run
========== ============================ ================ ================
oban_simd  mutants, all                 25 of 30         30 of 30
oban_simd  mutants, control             16 of 20         19 of 20
oban_cu    mutants, all                 28 of 30         29 of 30
oban_cu    mutants, control             19 of 20         20 of 20
oban_simd  coverage, lines / branches   527 / 157 of     (not rerun)
                                        527 / 157
oban_cu    coverage, lines / branches   1057 / 344 of    (not rerun)
                                        1057 / 344
========== ============================ ================ ================

The partition's remaining control survivor (collector 0, its request for
source 1 in bank 0 forced while the collector is empty) cannot reach a port:
an empty collector's slots are all full, so the forced term changes nothing,
and after a reset that cuts an op the stray read is of a bank that nothing
else uses during reset, with data replaced before it is used. The top's
remaining survivor is in the op queue of ``u_simd2``, in the retirement of a
cross-lane op, and needs a VALU op in entry 3 that waits only on a cross-lane
op; no run builds that case yet.

3. Weaknesses
-------------

The cases that catch the collector-forwarding and reduction-stream mutants
depend on exact cycle timing found with the model, so a legal timing change
would leave them passing without reaching those corners. Load returns never
race ops in the generated programs, so the cases where the order is free are
not exercised. Only two collectors are tested.

4. Lane Stall
-------------

With ``st_ready`` high the east port idled for one cycle inside a store
when a lane write-back from EX2 took the bank of the store's later pass
(OBAN-CU Design Review, W9). Lane write-back had first priority in every
bank in the RTL and in the model alike, so the compare with the model's
trace passed, and only the store pass checks of ``store_conflict`` failed::

    store_conflict        1318     0.09  FAIL
        STORE GAP cycle 284: st_valid low with st_ready high after pass 2 of the store accepted at edge 276

The partition now holds its lanes for one cycle instead. When the store
stream has just handled pass *p* < 3 and the lane write in EX1 falls in the
bank of pass *p* + 1, a stall register is set, and in the next cycle EX1,
EX2 and dispatch hold, EX2 writes nothing and the store reads the bank
(OBAN-CU Specification, section 5.4). The arbiter, the collectors and one
clock gate on the EX1 and EX2 data registers take the stall straight from
its flop. The change is in ``oban_simd_streams.sv``, ``oban_simd_arbiter.sv``,
``oban_simd_collectors.sv``, ``oban_simd_execute.sv`` and ``oban_simd.sv``,
all listed in ``rtl/oban_simd.f``. The partition's ports and the top's RTL
are unchanged. The model holds its lanes in the same way, and the vectors of
``store_order``, ``lane_mask``, ``reductions``, ``conflicts``, ``mixed`` and
``store_conflict`` were written again. The RTL before the change fails all
six on the new vectors, and ``store_conflict`` joined the ``conflicts`` list
of both levels::

    store_conflict        1326     0.13  pass
    run/test=conflicts,queue_order,store_conflict pass BENCH PASS

The figures before and after are given in the next table. Before is the
store grant (commit ``9149506``), with the mutant and coverage figures
recorded for it. After is the RTL and vectors of commit ``0732a43``, with
``make bench``, ``signoff run --only`` of each check on each level, each
into its own output folder, and the model commands named in the table.

======================================= ================= =================
Figure                                  Before            After
======================================= ================= =================
``make bench``                          27 of 28 runs,    28 of 28 runs,
                                        7 must-fail runs  7 must-fail runs
                                        fail              fail
``store_conflict``                      FAIL, 16 gaps     pass, lanes held
                                                          in 48 cycles
East idle inside a store, model         43 in six runs    8, ``conflicts``
(``--events``)                                            only
lane_ops_per_cycle (``workload``)       26.46             26.46
store / branch latency (``latency``     8 / 16            8 / 16
list)
``model/rate.py``, in turn / random     27.15 / 14.46     27.15 / 14.46
``signoff --only bench``, both levels   not run here      15 of 15
``signoff --only design``, both levels  not run here      14 of 14
oban_simd mutants, all / control        30 / 19 of 20     30 / 19 of 20
oban_cu mutants, all / control          30 / 17 of 20     30 / 17 of 20
oban_simd coverage, lines / branches    99.7% / 99.4%     99.7% / 99.5%
                                                          (626 of 628,
                                                          186 of 187)
oban_cu coverage, lines / branches      99.7% / 99.5%     99.8% / 99.8%
                                                          (1253 of 1255,
                                                          407 of 408)
======================================= ================= =================

The mutant checks drew new mutants from the changed RTL. One inverts the
stall at the stage clock gate and is caught by ``backpressure,store_held``.
The survivors are the four of the OBAN-CU Test Plan, section 7.2. The top's check
took 913 s and the partition's 236 s.

The stall removes every idle cycle inside a store from ``store_conflict``,
``store_order``, ``lane_mask``, ``reductions`` and ``mixed``, and four of the
twelve in ``conflicts``. The other 8 have another cause: a store forwards a
pass while the lane write of its next pass still waits in a collector for
refused reads (OBAN-CU Design Review, W10).

The partition's synthesis (``flow/oban_simd/synth.tcl``, with its ABC jobs
run four at a time) gives 54,532 cells with 10,235 flops and 34 clock
gates, 124 cells, one flop and one clock gate more than with the store
grant (``runs/runs.csv``, row ``lane_stall``). The partition has not been
placed, timed or hardened with the stall, so its timing is not measured.
The stall reaches the arbiter, the dispatch select and the clock gate
enable one gate after its flop, where the dispatch select already takes the
collectors' ready flags. Its own input comes from the store's bank grant
and ends at the flop.

5. Store Forwarding Ahead of a Held Writer
------------------------------------------

The east port can still idle for one cycle inside a store with ``st_ready``
high (OBAN-CU Design Review, W10). The store forwards pass *p* from EX2 while
its writer's pass *p* + 1 is still in a collector, which was held back by
refused operand reads. Pass *p* + 1 reaches EX2 a cycle late, and the head
slot of the pass buffer has no pass to send in between. The RTL and the
model agree on it, so only the store pass checks can catch it.

``store_forward`` (``python3 model/directed.py store_forward``) reaches the
case in every SIMD and bank with COLLECTORS at 1 and 2. The generator prints
the cycles in which a store pass is in EX2 with the writer's next pass in a
collector, and the model's own store checks report the same gaps as the
testbench::

    store_forward      4421 cycles   656 ops  128 stores    0 branches
      COLLECTORS 1: a store pass in EX2 with the next one in a collector in 8 cycles
      COLLECTORS 2: a store pass in EX2 with the next one in a collector in 12 cycles
      model: STORE GAP cycle 613 after pass 0 of the store accepted at edge 607

On the RTL of commit ``47c6789`` ``make bench`` (with ``TB_BUILD`` in a
build folder of its own) passes the 28 other runs, the seven runs that must
fail still fail, and ``store_forward`` fails::

    store_forward         4421     0.33  FAIL
        STORE GAP cycle 613: st_valid low with st_ready high after pass 0 of the store accepted at edge 607
    east port: 128 stores, 20 gaps, 0 stale passes, 0 idle with a store due

The compare with the model's trace passes and every store matches the
reference. The run was kept out of the bench entries of ``design.json`` and
``designs/oban_simd.json`` until the fix of section 6, so ``signoff run
--only bench`` did not see it. The other vectors written again with the
event count added to the model were identical to the committed ones.

6. Store Pace
-------------

The store stream now looks at its writer before it handles a pass (OBAN-CU
Specification, sections 5.5 and 5.8). A forwarded pass needs the writer's
next pass in EX1, the pass after it dispatched in the same cycle, and for
pass 0 the writer's pass 3 in the oldest collector with its operands full or
in flight. A pass read from the bank needs each later pass written before
its read. The store waits otherwise, so it no longer starts ahead of a
writer that refused reads hold in its collector. The collectors give the
streams their dispatch, oldest and pass-3 flags, each a few gates from flops
(``oban_simd_collector.sv``, ``oban_simd_collectors.sv``), and the rule sits
in ``oban_simd_streams.sv`` next to the existing pending checks. The
partition's ports and the top's RTL are unchanged. The model follows the
same rule, and only the vectors of ``conflicts`` and ``store_forward``
change. The RTL before the change fails both on the new vectors::

    conflicts             4838     0.26  FAIL
        MISMATCH cycle 2992 port st_valid expected 0x0 actual 0x1
    store_forward         4429     0.17  FAIL
        STORE GAP cycle 613: st_valid low with st_ready high after pass 0 of the store accepted at edge 607

With the change every run passes::

    store_forward         4429     0.33  pass
    east port: 128 stores, 0 gaps, 0 stale passes, 0 idle with a store due
    run/test=conflicts,queue_order,store_conflict,store_forward pass BENCH PASS

The figures before and after are given in the next table. Before is the RTL
of commit ``0e15acb`` with ``store_forward`` added, and its sign-off figures
are those recorded for the lane stall in section 4, which were not run
again. After is the RTL and vectors of commit ``efa36c6``, with ``make
bench`` (``TB_BUILD`` in a build folder of its own), ``signoff run --only``
of each check on each level with ``-j 2``, each into its own output folder,
and the model commands named in the table.

======================================= ================= =================
Figure                                  Before            After
======================================= ================= =================
``make bench``                          28 of 29 runs,    29 of 29 runs,
                                        7 must-fail runs  7 must-fail runs
                                        fail              fail
``store_forward``                       FAIL, 20 gaps     pass, store held
                                                          for its writer in
                                                          40 cycles
East idle inside a store, model         8 in              0 in every run
(``--events``)                          ``conflicts``,
                                        20 in
                                        ``store_forward``
lane_ops_per_cycle (``workload``)       26.46             26.46
store / branch latency (``latency``     8 / 16            8 / 16
list)
``model/rate.py``, in turn / random     27.15 / 14.46     27.15 / 14.46
``signoff --only bench``, both levels   15 of 15          15 of 15
``signoff --only design``, both levels  14 of 14          14 of 14
oban_simd mutants, all / control        30 / 19 of 20     30 / 19 of 20
oban_cu mutants, all / control          30 / 17 of 20     30 / 17 of 20
oban_simd coverage, lines / branches    99.7% / 99.5%     99.7% / 99.5%
                                                          (631 of 633,
                                                          186 of 187)
oban_cu coverage, lines / branches      99.8% / 99.8%     99.8% / 99.8%
                                                          (1258 of 1260,
                                                          407 of 408)
Partition cells (``make simd-synth``)   54,532            54,611
======================================= ================= =================

The mutant checks took 930 s on the top and 260 s on the partition, and
neither drew a mutant from the pace logic. The survivors are the four of the
OBAN-CU Test Plan, section 7.2, the partition's now at line 100 of
``oban_simd_collector.sv``. The uncovered lines are the two of
``oban_simd_streams.sv`` that were uncovered before.

The vectors of every run with the latency flag are unchanged, and the rule
holds no store in any of them. It holds a store in ``conflicts`` (16
cycles) and ``store_forward`` (40) only, both runs with refused bank reads.
In ``store_forward`` the 20 stores that wait take pass 0 three edges and
their last pass two edges later than before, and the other 108 are
unchanged. The run's worst store latency stays at 12 cycles and its latest
last pass at 14 edges after acceptance, both outside the bounds because of
the refused reads.

Three hand mutants of the rule were run through ``tb/run.sh`` with
``RTL_LIST``. With the forward condition or the bank condition forced true,
``conflicts`` and ``store_forward`` fail. With the pass-3 term (oldest
collector, pass-3 operands in hand or in flight) forced true every run
passes. The model counts the cycles in which only that term holds a store
back ("store waits for its writer's pass 3"), and no bench run has any. A
random search of 1,400 short programs in one SIMD found none either, so the
term is not tested.

The partition's synthesis (``flow/oban_simd/synth.tcl``, ABC jobs run four
at a time) gives 54,611 cells with 10,235 flops and 34 clock gates, 79
cells more than with the lane stall and no new flop (``runs/runs.csv``, row
``store_pace``). The partition has not been placed or timed with the pace,
so its timing is not measured. The new terms reach the store's bank request
and its forward select, which already take the EX1 and collector compares.

7. Store Pace, Pass-3 Term
--------------------------

A store forwards its pass 0 from EX2 only when its writer's pass 1 is in
EX1, its pass 2 is dispatched in the same cycle and its pass 3 sits in the
oldest collector with every operand full or in flight (OBAN-CU
Specification, section 5.8). Section 6 left that last term unreached. It
alone holds the store in two ways: one of the writer's pass-3 operands is
still empty, or an older collector that cannot dispatch stands ahead of
the writer. Both need bank reads refused by accesses that outrank collector
reads while the writer's passes 0 to 2 leave at consecutive edges.

``store_pass3`` (``python3 model/directed.py store_pass3``) builds both
cases in every SIMD. In the first part a LOAD of wave 2 to register *b* + 1
is accepted with its returns held by the sender, and a REDUCE of wave 2 of
register *b* queues behind it. Six cycles after the returns are released,
an ADD3 of wave 1 with sources *b*, *b* + 1 and *b* + 2 is accepted, and a
store of its result one edge later. In the two cycles before the ADD3's
pass 2 leaves, the LOAD's pass-3 return is written into bank *b* and then
the REDUCE's pass 0 reads it. Both refuse the ADD3's pass-3 read of
register *b* + 1, so that operand is empty and the store waits. Each bank
is played with COLLECTORS at 1 and 2.

The second part runs with COLLECTORS at 2. The older collector holds an
ADD3 of wave 0 whose pass-2 read in bank *k* is refused in four cycles in a
row, by the last return of a LOAD of wave 4, the first return of a LOAD of
wave 2, the ADD3's own pass-0 write and pass 1 of a REDUCE of wave 4. A MOV
of wave 1 then copies the register that the MOV before it has just
written, and the store of its result waits behind the ADD3. The older
collector is served first among collector reads, so a writer that read
bank *k* would find its operand there still empty. The copied register's
pass 3, which lies in bank *k*, comes from EX2 instead, so every pass-3
operand of the writer is in hand. Each bank *k* is played in each SIMD.

The generator counts the cycles in which the writer stands behind an older
collector with every pass-3 operand in hand. It stops unless each of the 32
cases of the first part has a cycle held on the term and each of the 16 of
the second a cycle held behind an older collector. Its output is given
below::

    store_pass3        2777 cycles   384 ops   48 stores    0 branches
      COLLECTORS 1: the store waited for its writer's pass 3 in all 16 cases
      COLLECTORS 2: the store waited for its writer's pass 3 in all 16 cases
      COLLECTORS 2: the store waited for an older collector ahead of its writer in all 16 cases
      store waits for its writer's pass 3 in 48 cycles, 16 of them for an older collector ahead of it, for its writer to keep pace in 168

Each stop was seen to act. With a release delay of five cycles the first
part stops at its first case, and with the writer copying a register that
is not in EX2 the second part stops at its first case. The model's store
checks report no gap and no drain fault in the run, and the count is 0 in
every other run. ``make cases`` wrote the new run and left every other
vector unchanged.

With ``TB_BUILD`` in a build folder of its own, ``make bench`` passes every
run and the seven runs that must fail still fail::

    store_forward         4429     0.32  pass
    store_pass3           2777     0.21  pass
    all runs 5.09 s

The run joined the ``conflicts`` list of ``design.json`` and
``designs/oban_simd.json``. ``signoff run --only bench`` of each level,
each into its own output folder with ``-j 4``, passed 15 of 15 items, and
the list ran ``store_pass3`` to ``BENCH PASS``.

Three hand mutants of ``assign writer_leading`` at line 382 of
``oban_simd_streams.sv`` were run. Each is a copy of the file outside the
repository, listed in a copy of ``rtl/files.f`` that ``tb/run.sh`` reads
as ``RTL_LIST``. The results are given in the next table.

================================================ ==================================
Mutant                                           Result
================================================ ==================================
``1'b1`` (the term forced true)                  ``store_pass3`` fails at cycle 1078
``|(writer_held & collector_last_ready)``        ``store_pass3`` fails at cycle 2272
``|(writer_held & collector_oldest)``            ``store_pass3`` fails at cycle 1078
================================================ ==================================

In each, the 29 other runs pass and the seven runs that must fail still
fail. The first mutant fails as follows::

    store_pass3           2777     0.12  FAIL
        MISMATCH cycle 1078 port st_valid expected 0x0 actual 0x1
        STORE GAP cycle 1079: st_valid low with st_ready high after pass 0 of the store accepted at edge 1071
    east port: 4 stores, 13 gaps, 0 stale passes, 0 idle with a store due

The testbench stops a run after 21 mismatches. With the first part of the
run alone, the second mutant passed every run, and a model search found
the shape of the second part. A copy of the model that counts the held
cycles by whether the writer was the oldest collector ran random programs,
mostly in SIMD 0. Of 243,835 programs of mixed VALU ops, stores, REDUCEs,
cross-lane ops and LOADs with held returns, 167 cycles held a store on the
term, all with the writer the oldest. Of 321,149 programs that queue
streams behind held LOADs, 1,047 cycles did, and in one of them an older
collector stood ahead of the writer, whose pass-3 operand in the refused
bank was still empty. Varying that program gave the forwarded copy of
the second part. The search scripts are not kept in the repository.

The figures before and after are given in the next table. Before is the
record of section 6. After is the vectors of this section, with the
commands above.

======================================= ================= =================
Figure                                  Before            After
======================================= ================= =================
``make bench``                          29 of 29 runs,    30 of 30 runs,
                                        7 must-fail runs  7 must-fail runs
                                        fail              fail
Cycles held on the pass-3 term alone,   0 in every run    48 in
model                                                     ``store_pass3``
                                                          (16 behind an
                                                          older collector),
                                                          0 in every other
                                                          run
Pass-3 term forced true                 every run passes  ``store_pass3``
                                                          fails
``signoff --only bench``, both levels   15 of 15          15 of 15
======================================= ================= =================

The RTL and the model's rules are unchanged. The mutant and coverage
checks ran afterwards in a CI rehearsal on a clean clone of the merged
branch (``.ci/run`` with an empty HOME, 999 s): mutants 30 of 30 and 19 of
20 control on the partition, 30 of 30 and 17 of 20 on the top, with the
survivors of section 6; coverage 99.7% of lines and 99.5% of branches on
the partition, 99.8% and 99.7% on the top. Neither check draws a mutant
from the pace logic (section 6).

8. Stale Operand, Compare Pace and Round-Robin Index
----------------------------------------------------

Three faults were found after the RTL freeze, each with a failing input.
They were mended in commit ``97e5ba7``, with the op kinds of ``e6e7962``,
and each now has a run that fails on the RTL of commit ``648606d``.

A held collector slot checked EX2 only. A lane stall in the cycle in which
an op is allocated keeps the previous op's pass 3 in EX1 for one more cycle,
and in that cycle the new op's slot for that pass requested its bank and
took the value from before the write (OBAN-CU Specification, sections 5.3
and 5.8). The slot now waits while EX1 holds a write to its wave, register
and bank. The case is reached only at the partition's ports, so it is
played by the partition testbench (``tb/oban_simd_tb.sv``, test plan
section 8): ``simd_stall_operand`` is the failing input as found, and
``simd_random`` and ``simd_random_default`` add six random variants of it
to 15 random programs, with three and two collectors.

A store whose lane-mask byte came from a compare still in a collector
could handle its pass 0 with the compare's pass 0 forwarded from EX1 while
write-queue writes held the compare's pass 1, and its passes then left east
with idle cycles between them. The store pace now has a compare term
(sections 5.5 and 5.8), which the model follows. ``store_compare_pace``
plays the failing input with the second LOAD's returns in all 24 orders,
each with five orders of the first LOAD's returns, 120 stores in all.

The sequencer's round robin read ``eligible[2'(int'(last_grant) + k)]``, a
signed 2-bit index, so SIMDs 2 and 3 read ``eligible[-2]`` and
``eligible[-1]``, which are X in four-state simulation (IEEE 1800-2017,
6.24.1 and 11.5.1). The index is now the unsigned sum
``last_grant + k[1:0]``. The four-state issue check (test plan section
2.6) sends a MOV and a STORE to each SIMD from each pointer position in
Icarus. It first failed on the mended RTL as well, because Icarus 13 did not
re-evaluate the partition's port-connection expressions
``issue_valid && (issue_kind == KIND_VALU)`` and the like when their
operands changed in one time step (the three expressions compare with a
package constant; a continuous assignment of the same expression and a
port expression with a literal both evaluate correctly in a ten-line
test). The op kinds are now continuous assignments. No other cast or
signed expression in the RTL is used as an index.

The RTL of ``648606d`` fails each new run::

    store_compare_pace       3177     0.17  FAIL
        MISMATCH cycle 160 port st_valid expected 0x0 actual 0x1
        STORE GAP cycle 161: st_valid low with st_ready high after pass 0 of the store accepted at edge 153
    simd_stall_operand        214     0.06  FAIL
        MISMATCH cycle 199 port so_data expected 0x7ffff8fe...07400074 actual 0xfffff8fe...03a00074
    simd_random              7037     0.34  FAIL
        MISMATCH cycle 5623 port so_data ...
    simd_random_default      7144     0.32  FAIL
        MISMATCH cycle 5719 port so_data ...
    CHECK_XPROP_ISSUE FAIL: 0 of 16 stores left east, one from each SIMD at each pointer position, 16 missed, 5292 errors, 16 s

The present RTL with the sequencer of ``648606d`` fails the issue check
with the ops to SIMDs 2 and 3 not accepted in 60 cycles, and passes it with
the present sequencer (16 of 16 stores, 6 s). On the old RTL the stale read
of ``simd_stall_operand`` is granted, not refused, so CONFLICTS reads 19 on
both revisions. The figures before and after are given in the next table.
Before is the RTL of ``648606d`` with the present vectors, after is the
present RTL, both with ``tb/run.sh`` in a build folder of its own.

======================================= ================= =================
Figure                                  Before            After
======================================= ================= =================
``make bench``, top runs                30 of 31 runs     31 of 31 runs
``make bench``, partition runs          0 of 3 runs       3 of 3 runs
Runs that must fail                     8 fail            8 fail
Four-state issue check                  fails, 0 of 16    passes, 16 of 16
Cycles held on the compare term, model  none              48 in
                                                          ``store_compare_pace``,
                                                          0 in every other run
Partition cells                         54,611            54,711
Top-level cells (own logic)             41,771            41,654
======================================= ================= =================

``store_compare_pace`` holds its stores only because the compare has not
dispatched, so three hand mutants of the compare term passed every run of
this section: the oldest and operand terms dropped together, the oldest
term alone, and the lane-stall term. Section 9 adds the run that fails
them. The partition runs are not in the sign-off's bench lists, so its
mutant check does not play them.

9. Store Pace, Compare Terms
----------------------------

A store at pass *p* < 3 handles its pass only when the lane-mask bytes of
its later passes can follow at consecutive edges (OBAN-CU Specification,
section 5.8). A compare of the store's wave that still has passes to send
must dispatch in that cycle, and unless it sends pass 3 it must be the
oldest collector, have no operand slot EMPTY, and the lane write in EX1 must
not fall in the bank of the store's pass *p* + 1. In
``oban_simd_streams.sv`` the oldest and operand terms are
``collector_oldest`` and ``collector_all_ready`` in ``compare_leading``, and
the lane-write term is ``stall_risk``. In ``store_compare_pace`` the compare
does not dispatch in any of the 48 cycles that hold its store, so no run
depended on the three terms, and the hand mutants below passed every run.

========= ================================================================
Mutant    Change at lines 422 to 425 of ``oban_simd_streams.sv``
========= ================================================================
M3        ``assign compare_leading = |compare_held;``
M4        ``(compare_leading && !stall_risk)`` replaced by
          ``(compare_leading)``
M5        ``assign compare_leading = |(compare_held & collector_all_ready);``
========= ================================================================

Each term can hold a store on its own only in a narrow case. A started store
needs the compare to dispatch in every cycle, so EX1 holds another op's lane
write only at the store's pass 0, after the compare has waited a cycle while
another collector dispatched. That write stalls the lanes in the next cycle
once the store has taken pass 0, and the compare's next pass leaves a cycle
late. An operand slot that is EMPTY when the compare sends pass 1 and is
then read from its bank is FULL two cycles later at the earliest, one cycle
too late for pass 2. For the oldest term the older collector must wait on a
read that accesses of higher rank refuse, while the compare has every
operand. Collector reads are served oldest first, so any read of the compare
in that bank waits behind the older one and is granted too late. The compare
must therefore take both of its operands in that bank from EX2, where the
only write of its own wave after its allocation is that of the op before it.
It reads that op's destination twice, and the bank is that of its pass 2 or
3, the passes still in EX2 when it is allocated.

``store_compare_terms`` (``python3 model/directed.py store_compare_terms``)
builds one shape for each term, listed in the next table for k = 0. LOADs of
other waves are accepted first with their returns held, and the returns in
the table are sent in the given cycles after the last LOAD's acceptance.
They are written into one bank, where write-queue writes outrank collector
reads, and the other returns follow as credits allow. The ops are offered at
consecutive edges, except that a held op waits the given number of cycles
first. Every compare and store is of wave 1, and each shape is played in
every SIMD with all its registers moved up by k = 0 to 3, so the refused
bank takes every value.

============== ======================================= ========================
Term           Ops after the LOADs                     Returns (cycle: wave,
                                                       register, pass)
============== ======================================= ========================
Oldest         MOV v4 from v0, ADD3 of wave 0 to v6    2: 4, v1, 1
               from v2, v4 and v0 (held 2), CMPLTU     3: 2, v4, 2
               v4, v4, store of v6                     4: 3, v5, 1
Operands       CMPLTU v3, v6 (held 2), store of v0     1: 3, v7, 1
                                                       2: 0, v2, 2
Lane write     CMPGE v3, v6 (held 1), MOV of wave 2 to 0: 4, v6, 1
               v5 from v2, store of v4                 1: 3, v3, 0
                                                       3: 0, v1, 2
============== ======================================= ========================

In the first shape the returns into bank 2 and the ADD3's own pass-0 write
hold back its two pass-2 reads in that bank. The compare sends passes 0 and
1 in that time, with its pass-2 and pass-3 operands taken from the MOV in
EX2, and the ADD3 takes the next dispatch. In the second the returns into
bank 0 leave the compare's pass-2 read of v6 empty when pass 1 leaves. In
the third the returns into bank 3 delay the compare's pass-1 read of v6, and
the MOV's pass 0, dispatched in the cycle before the compare's pass 1,
writes bank 1, the bank of the store's pass 1. The model counts each cycle
in which one term alone holds a store ("store waits for a compare behind an
older collector", "with an empty operand", "that the lane stall would
hold"). The generator stops unless every case has one, and prints::

    store_compare_terms  2838 cycles   436 ops   48 stores    0 branches
      the store waited for a compare behind an older collector in all 16 cases, 16 cycles
      the store waited for a compare with an empty operand in all 16 cases, 16 cycles
      the store waited for a compare that the lane stall would hold in all 16 cases, 16 cycles
      store waits for its compare to keep pace in 96 cycles

The three counts are 0 in every other run. The stops were seen to act with
copies of the model in which ``compare_on_time`` drops the terms as the
mutants do, where the generator stops at the first case of the first shape
whose term is dropped. With the stops turned into notes, the model's own
store checks then report 64 gaps with the M3 change and 32 with each of the
others. ``make cases`` wrote the new run and left every other vector
unchanged.

The shapes were found with those copies of the model, by searching for
programs in which a copy shows a store gap and the model does not. Of 10,000
random programs in SIMD 0 (up to nine VALU ops, stores, REDUCEs and held
LOADs of four waves, with compares and stores of one wave side by side), 29
had a gap with the M3 change and none with the other two. Of 12,000 programs
with the returns of two or three LOADs timed into one bank around a compare,
an op of another wave and a store, 16 had a gap with the M4 change. With the
M5 change none of about 50,000 programs of these and similar shapes had one,
about 17,000 of them with a compare that reads the result of the MOV before
it twice, as argued above. One of 24,000 programs of a narrower form of that
search had a gap. Each shape was then reduced to the returns into the
refused bank. The search scripts are not kept in the repository.

Each mutant is a copy of ``oban_simd_streams.sv`` outside the repository,
listed in a copy of ``rtl/files.f`` that ``tb/run.sh`` reads as
``RTL_LIST``, with ``TB_BUILD`` in a build folder of its own. The results
are given in the next table. In each, ``store_compare_terms`` fails, the 34
other runs pass and the eight runs that must fail still fail. The testbench
stops a run after 21 mismatches, so the shapes were also played as three
runs of one shape each, written from the same generator outside the
repository.

====== =========================================== ===========================
Mutant ``store_compare_terms``, first line         Shapes that fail alone
====== =========================================== ===========================
M3     ``MISMATCH cycle 1318 port st_valid         oldest (cycle 1318),
       expected 0x0 actual 0x1``                   operands (cycle 1311)
M4     ``MISMATCH cycle 2305 port st_valid         lane write (cycle 1313)
       expected 0x0 actual 0x1``
M5     ``MISMATCH cycle 1318 port st_valid         oldest (cycle 1318)
       expected 0x0 actual 0x1``
====== =========================================== ===========================

The M3 run fails as follows::

    store_compare_terms      2838     0.26  FAIL
        MISMATCH cycle 1318 port st_valid expected 0x0 actual 0x1
        STORE GAP cycle 1319: st_valid low with st_ready high after pass 0 of the store accepted at edge 1311
    east port: 3 stores, 6 gaps, 0 stale passes, 0 idle with a store due

On the present RTL ``make bench`` passes every run and the eight runs that
must fail still fail::

    store_compare_pace       3177     0.22  pass
    store_compare_terms      2838     0.22  pass
    east port: 48 stores, 0 gaps, 0 stale passes, 0 idle with a store due

``signoff run --only bench`` of each level, each into its own output folder
with ``-j 3``, passed 15 of 15 items, and the ``conflicts`` list ran
``store_compare_terms`` to ``BENCH PASS``. ``signoff run --only mutants``
with ``-j 3`` caught 30 of 30 mutants and 19 of 20 in control logic on the
partition (262 s) and 30 of 30 and 17 of 20 on the top (692 s), with the
survivors of the OBAN-CU Test Plan, section 7.2, the partition's now at line
106 of ``oban_simd_collector.sv``. The partition's check drew one mutant
from the compare pace, ``'|compare_finishing' stuck at 1`` at line 425 of
``oban_simd_streams.sv``, which lets the store go whenever the compare
dispatches. ``store_compare_pace`` passes it, and ``store_compare_terms``
fails it at cycle 1318 on ``st_valid``, as M5 does.

The figures before and after are given in the next table. Before is the
bench without the new run, with the sign-off figures recorded in section 7.
After is the vectors of this section, with the commands above.

======================================= ================= =================
Figure                                  Before            After
======================================= ================= =================
``make bench``, top and partition runs  34 of 34 runs,    35 of 35 runs,
                                        8 must-fail runs  8 must-fail runs
                                        fail              fail
Cycles held on each term alone, model   0 in every run    16 of each in the
                                                          new run, 0 in
                                                          every other run
M3, M4, M5                              every run passes  the new run fails
``signoff --only bench``, both levels   15 of 15          15 of 15
oban_simd mutants, all / control        30 / 19 of 20     30 / 19 of 20
oban_cu mutants, all / control          30 / 17 of 20     30 / 17 of 20
======================================= ================= =================

The RTL and the model's rules are unchanged. In every shape the store is
held at its pass 0 with the compare about to send pass 1. A compare that
sends pass 2 at that point is not built, and the shapes rest on exact
cycle timing found with the model, so a legal timing change could leave
them passing without reaching the terms. The first shape compares a
register with itself, so the mask bytes of its stores are all zero. The
partition testbench was not extended, so the terms are not played with
NUM_COLLECTORS at 3. The coverage check was not run with the new run.
