.. ==========================================================================
.. test_plan.rst : OBAN-CU directed runs and results
.. ==========================================================================

=================
OBAN-CU Test Plan
=================

1. Testbench
============

The top-level testbench ``tb/oban_cu_tb.sv`` replays per-cycle input vectors
into ``oban_cu`` and compares every output port in every cycle with the trace
of the reference model (OBAN-CU Reference Model and Testbench, section 2).
That compare cannot show a fault that the model shares with the RTL. The
directed runs in this document therefore carry checks of their own, which
rest on the OBAN-CU Specification and the OBAN-CU Interface and Register
Manual alone:

- the fixed latencies, measured at the ports from transfer edge to transfer
  edge against the bounds of 8 and 17 cycles,
- the architectural result of every store and branch outcome, computed by an
  untimed reference that applies each op at its acceptance edge and each load
  in op order (section 2.4), and
- the timing of store passes at the east port against the acceptance of
  their stores (section 2.3).

The directed runs are written by ``python3 model/directed.py`` into
``tests/cases/RUN/`` and must be written again after every change of the
model, because their expected port traces come from it. The generator
writes every run even when the model differs from the architectural
reference, so that the testbench shows the difference as well. It prints each
such difference and each missed bound, and exits with status 1 if a run
that must pass has one.

2. Checks
=========

2.1 Latency at Transfer Edges
-----------------------------

A transfer happens at an edge at which valid, ready and ``rst_n`` are all
high (OBAN-CU Interface and Register Manual, section 3.1). Both latencies are
counted between such edges, as listed below.

+------------------------+-----------------------------+-------------------------------+-------+
| Figure                 | Starts at                   | Ends at                       | Bound |
+========================+=============================+===============================+=======+
| store_latency_cycles   | the edge that accepts the   | the edge at which             | 8     |
|                        | STORE (``op_valid`` and     | ``st_valid``, ``st_ready``    |       |
|                        | ``op_ready`` high)          | and ``rst_n`` are high for    |       |
|                        |                             | its pass 0                    |       |
+------------------------+-----------------------------+-------------------------------+-------+
| branch_latency_cycles  | the edge that accepts the   | the first edge at which       | 17    |
|                        | last REDUCE to the scalar   | ``br_valid`` is high with the |       |
|                        |                             | outcome                       |       |
+------------------------+-----------------------------+-------------------------------+-------+

The branch link has no ready, so the outcome is taken at the first edge that
samples it. A branch counts only when it is accepted within 11 edges of its
reduction (OBAN-CU Specification, section 3.3). The testbench prints the
worst case of each figure (``FIGURE store_latency_cycles`` and ``FIGURE
branch_latency_cycles``) for the runs with the latency flag and fails a run
above either bound, or when it measured no store or no branch. Stores
measured with ``st_ready`` low count as well, so a latency run holds
``st_ready`` high.

2.2 Architectural Results
-------------------------

Runs with the architectural flag carry ``arch.hex``. The generator fills it
from its untimed reference, never from the model's outputs. Every completed
store is four words, one per pass in pass order, followed by every branch
outcome in acceptance order. The word layout is given in the next table.

+-----------+-------------------------------------------------------------+
| Bits      | Meaning                                                     |
+===========+=============================================================+
| 255:0     | ``st_data`` of the pass, or ``br_data`` in bits 15:0        |
+-----------+-------------------------------------------------------------+
| 287:256   | ``st_mask`` of the pass (zero for a branch outcome)         |
+-----------+-------------------------------------------------------------+

The testbench collects the four passes of each store as the load-store unit
takes them and compares them once the fourth is taken, since a store cut by
a reset is dropped. Each branch outcome is compared as it appears. A store
or outcome with none listed, and a listed one that never appears, fail the
run with an ``ARCH MISMATCH`` line. ``meta.hex`` holds the words below.

+------+--------------------------------------------------------------------+
| Word | Meaning                                                            |
+======+====================================================================+
| 0    | Cycles                                                             |
+------+--------------------------------------------------------------------+
| 1    | Flags: bit 0 latency figures, bit 1 lane-op figure, bit 2          |
|      | architectural results, bit 3 store pass checks, bit 4 drain check  |
+------+--------------------------------------------------------------------+
| 2    | Store passes listed in ``arch.hex``                                |
+------+--------------------------------------------------------------------+
| 3    | Branch outcomes listed in ``arch.hex``                             |
+------+--------------------------------------------------------------------+
| 4    | Cycle in which the testbench inverts ``st_valid`` as it samples    |
|      | it, only in a run that must fail (section 4)                       |
+------+--------------------------------------------------------------------+

2.3 Store Passes at the East Port
---------------------------------

Stores leave east in acceptance order (OBAN-CU Interface and Register
Manual, section 5.1), so the pass on the port always belongs to the oldest
store accepted since the last reset that has not yet been taken whole. Runs
with the store flag hold every cycle of the east port to the rules in the
next table, in which *a* is the acceptance edge of that store. The checks
read the ports alone and never the model's trace.

+-----------------+--------------------------------------------+-------------+
| Line            | Fails when                                 | Flag        |
+=================+============================================+=============+
| ``STORE STALE`` | ``st_valid`` is high after the first cycle | store       |
|                 | with ``rst_n`` low, and no store is owed   |             |
|                 | or the cycle is before *a* + 5             |             |
+-----------------+--------------------------------------------+-------------+
| ``STORE GAP``   | ``st_valid`` is low in a cycle with        | store       |
|                 | ``st_ready`` and ``rst_n`` high after one  |             |
|                 | to three passes of the store are taken     |             |
+-----------------+--------------------------------------------+-------------+
| ``STORE DRAIN`` | ``st_valid`` is low with ``rst_n`` high in | drain       |
|                 | cycle *a* + 12 or later                    |             |
+-----------------+--------------------------------------------+-------------+

Edge *a* + 5 is the earliest at which a store's pass 0 can reach the east
output register, as for the lone store of the OBAN-CU Specification, section
3.1. The drain rule rests on the store bound. Under the conditions of section
3.3 of the Specification a store's pass 0 is in ``so_`` by edge *a* + 6, and
its last pass by edge *a* + 11, with at most two idle edges where a forwarded
pass is followed by one from a bank. From cycle *a* + 12 every remaining pass
of that store is at the top, so the east register is loaded at every edge at
which it is empty or taken, and ``st_valid`` stays high whether ``st_ready``
is high or low. The drain flag is therefore left off a run in which a store
waits for a LOAD. Bank conflicts lie outside those conditions too. The runs
with the drain flag do meet them (2,756 refused bank requests in
``store_stress`` alone), and none delays a store that long in the model's
trace. ``st_data`` and ``st_mask`` of each pass are held to the model and
the reference as before. The generator applies the same rules to
the model's trace and reports each miss with the testbench's line.

2.4 Senders
-----------

The directed op sender offers ops back to back, as the model's sender does,
and acceptance is left to ``op_ready``. An op or a load may also wait for a
condition that the sender can see at the ports: the load returns it has
sent, the ops accepted west and the cycle count. No sender looks at state
inside the unit. While ``rst_n`` is low the load sender holds no credit and
sends nothing.

Where the op format has the LOAD class (OBAN-CU Interface and Register
Manual, sections 3.1 and 4.2), every load is a LOAD op in the op stream, and
its four returns are queued for the load sender when the LOAD is accepted,
so they follow it and come in LOAD order across the unit. The reference then
writes the register at the LOAD's acceptance. Without the class, returns are
sent on their own and the reference writes each pass at its delivery edge.

2.5 Run Lists
-------------

``+test`` takes one run or a comma-separated list, which is played in order
in one simulation. Each run starts with its own reset and is judged on its
own, and the list passes only when every run passes. ``FIGURE cycles`` gives
the cycles of the whole list, and the two latency figures give the worst
case over its runs with the latency flag, each printed once at the end.
``tb/run.sh`` runs the lists below and takes run names as arguments to run a
subset. The partition runs of section 8 are played one at a time by the
partition testbench and reported in the same table.

+----------------------+-----------------------------------------------------+
| List                 | Result                                              |
+======================+=====================================================+
| Runs                 | Must print BENCH PASS. The model's runs and the     |
|                      | directed runs of section 3.                         |
+----------------------+-----------------------------------------------------+
| Failing runs         | Must print BENCH FAIL together with the line that   |
|                      | gives the reason (section 4).                       |
+----------------------+-----------------------------------------------------+
| Sender rule          | Printed only, never sets the exit status            |
| demonstration        | (section 5).                                        |
+----------------------+-----------------------------------------------------+

2.6 Four-State Issue Check
--------------------------

``tb/xprop_issue_tb.sv`` runs in Icarus 13 from an unknown start and is
part of ``make check-xprop`` (``scripts/xprop_issue.sh``). After reset it
loads v0 to v3 of wave 0 in every SIMD, one LOAD at a time. For each
round-robin pointer position *q* it then sends a MOV to SIMD *q*, which
leaves the pointer there, and for each SIMD *s* a MOV of v*q* into v4 and a
store of v4 at consecutive edges. Every store must leave east within 60
cycles with the loaded data and a full mask. ``op_ready``, ``ld_credit``,
``st_valid`` and ``br_valid`` must never be unknown, nor ``st_data`` and
``st_mask`` while ``st_valid`` is high, where they are defined. The check
passes only with all 16 stores and no error.

The results are given in the next table.

+-----------------------------+-----------------------------------------------+
| RTL                         | Result                                        |
+=============================+===============================================+
| 648606d                     | Fails, ``op_ready`` unknown from cycle 43,    |
|                             | 0 of 16 stores                                |
+-----------------------------+-----------------------------------------------+
| Present, with the sequencer | Fails, ops to SIMDs 2 and 3 not accepted in   |
| of 648606d                  | 60 cycles, 0 of 16 stores                     |
+-----------------------------+-----------------------------------------------+
| Present                     | Passes, 16 of 16 stores, 6 s                  |
+-----------------------------+-----------------------------------------------+

At 648606d the partition's op queue saw an unknown ``in_valid`` after the
first op, because Icarus 13 does not re-evaluate a port-connection
expression that compares with a package constant. The op kinds are now
continuous assignments, and the second row shows the signed round-robin
index on its own.

3. Directed Runs
================

Each run below starts from reset with two collectors and fills the registers
it reads with random load data. The result column gives the outcome on the
design at the last revision of section 6, and for the store runs on the
present design. Every run is checked against the model trace as well.

+---------------------+-------------------------+-------------------------------------+-----------------------+--------+
| Run                 | Case                    | Stimulus                            | Check                 | Result |
+=====================+=========================+=====================================+=======================+========+
| transfer_latency    | Latency at transfer     | Lone store. VALU ADD at edge 0 and  | Latency at transfer   | pass   |
|                     | edges                   | a store of its result at edge 1.    | edges against 8 and   |        |
|                     |                         | CMPLT at edge 0 and a store of the  | 17, every store and   |        |
|                     |                         | same wave at edge 1. Lone REDUCE    | outcome against the   |        |
|                     |                         | and BRANCH, and ADD3, REDUCE of its | reference             |        |
|                     |                         | result and BRANCH on consecutive    |                       |        |
|                     |                         | edges. ``st_ready`` high.           |                       |        |
+---------------------+-------------------------+-------------------------------------+-----------------------+--------+
| backlog             | Store and reduction     | SIMD0 idle. Four dependent          | Latency at transfer   | pass   |
|                     | behind a lane backlog   | one-source ops (MOV) of wave 0 on   | edges, no refused     |        |
|                     | of their wave           | consecutive edges, then a store of  | bank request, outcome |        |
|                     |                         | the fourth result. Again with a     | against the reference |        |
|                     |                         | REDUCE of the fourth result and a   |                       |        |
|                     |                         | BRANCH on its scalar.               |                       |        |
+---------------------+-------------------------+-------------------------------------+-----------------------+--------+
| backlog_xlane       | Store and reduction     | An XLANE op of SIMD0 wave 0, then a | Latency at transfer   | pass   |
|                     | behind a cross-lane op  | store of another register of the    | edges, no refused     |        |
|                     | of their wave           | wave. Again with SIMD1's XLANE      | bank request, outcome |        |
|                     |                         | holding the crossbar, so that the   | against the reference |        |
|                     |                         | wave 0 XLANE waits in SIMD0's       |                       |        |
|                     |                         | sequencer queue. Both again with a  |                       |        |
|                     |                         | REDUCE and BRANCH.                  |                       |        |
+---------------------+-------------------------+-------------------------------------+-----------------------+--------+
| load_order          | Op reading a register   | Four returns of r5 (SIMD0, wave 0)  | Stores of the ADD's   | pass   |
|                     | that a load has just    | on consecutive edges, after their   | result and of r5      |        |
|                     | returned to             | LOAD op where the class exists,     | against the reference |        |
|                     |                         | then ADD r6 = r5 + r1 at the next   |                       |        |
|                     |                         | edge. Alone, behind two XLANE ops   |                       |        |
|                     |                         | of wave 1 at four spacings, and     |                       |        |
|                     |                         | behind loads of wave 2 and lane     |                       |        |
|                     |                         | write-backs of wave 3.              |                       |        |
+---------------------+-------------------------+-------------------------------------+-----------------------+--------+
| load_war            | Load return to a        | A chain of three ADD3 ops holds     | Stores against the    | pass   |
|                     | register that an older  | wave 0, then ADD r6 = r5 + r1 (or a | reference             |        |
|                     | queued op still reads   | store of r5). The load of r5, its   |                       |        |
|                     |                         | LOAD op where the class exists and  |                       |        |
|                     |                         | its four returns, follows the       |                       |        |
|                     |                         | acceptance of that op.              |                       |        |
+---------------------+-------------------------+-------------------------------------+-----------------------+--------+
| store_held          | Store held at the top   | ``st_ready`` low, a store of SIMD1  | Every store's data    | pass   |
|                     | or in its partition     | holds the east port, SIMD0 wave 0   | and mask and the      |        |
|                     | while its wave          | stores r5 and then writes r5 = r1 + | branch outcome        |        |
|                     | overwrites the source,  | r2. Again with a CMPLT as the next  | against the reference |        |
|                     | and a grant before its  | op, and with SIMD0 to SIMD2 held    |                       |        |
|                     | store                   | behind SIMD3. ``st_ready`` rises    |                       |        |
|                     |                         | 60 or 80 cycles later. A third      |                       |        |
|                     |                         | store held behind two granted ones, |                       |        |
|                     |                         | with an add, a reduction and a      |                       |        |
|                     |                         | branch of its wave behind it. A     |                       |        |
|                     |                         | store queued behind the adds of a   |                       |        |
|                     |                         | wave that waits for a held LOAD.    |                       |        |
+---------------------+-------------------------+-------------------------------------+-----------------------+--------+
| reset_load          | Reset between the       | Returns of r5 (wave 0) cut by       | Store of the new r5   | pass   |
|                     | passes of a load        | ``rst_n`` after 1, 2 and 3 passes.  | against the reference |        |
|                     |                         | The sender discards the rest. A new |                       |        |
|                     |                         | program loads r1 and r2, writes r5  |                       |        |
|                     |                         | = r1 + r2 and stores r5.            |                       |        |
+---------------------+-------------------------+-------------------------------------+-----------------------+--------+
| write_queue         | Write-queue slots 1 to  | A chain holds wave 1 of SIMD0 while | Stores of the loaded  | pass   |
|                     | 3 and odd waves         | the first three returns of its LOAD | register, the chain   |        |
|                     |                         | wait in slots 0 to 2. The results   | result and the XLANE  |        |
|                     |                         | of a wave 3 XLANE pass through slot | result against the    |        |
|                     |                         | 3, and one waits there behind the   | reference             |        |
|                     |                         | returns when the LOAD starts. Six   |                       |        |
|                     |                         | gaps before the XLANE.              |                       |        |
+---------------------+-------------------------+-------------------------------------+-----------------------+--------+
| xlane_waits         | Ops waiting for a       | A LOAD whose returns the sender     | Stores against the    | pass   |
|                     | cross-lane op           | holds keeps an XLANE waiting.       | reference             |        |
|                     |                         | SIMD0: two stores in the store      |                       |        |
|                     |                         | stream, one of another wave. SIMD2: |                       |        |
|                     |                         | four VALU ops of the wave fill the  |                       |        |
|                     |                         | op queue. SIMD1: a VALU op, the     |                       |        |
|                     |                         | XLANE reading its result and a      |                       |        |
|                     |                         | dependent ADD and store.            |                       |        |
+---------------------+-------------------------+-------------------------------------+-----------------------+--------+
| crossbar_held       | Reduction passes on     | A held LOAD keeps an XLANE of SIMD2 | Store of the XLANE    | pass   |
|                     | ``xo_`` while the       | wave 1 waiting while a VALU op and  | result and outcome of |        |
|                     | crossbar sends          | a REDUCE of its result run in wave  | an EQ or NE branch    |        |
|                     |                         | 0. The returns are released 2 to 9  | against the reference |        |
|                     |                         | cycles after the XLANE is accepted, |                       |        |
|                     |                         | which moves its source passes on    |                       |        |
|                     |                         | ``xo_`` against the reduction       |                       |        |
|                     |                         | passes.                             |                       |        |
+---------------------+-------------------------+-------------------------------------+-----------------------+--------+
| queue_order         | Op queue, streams and   | Three REDUCEs of three waves behind | Stores and outcomes   | pass   |
|                     | collectors of SIMD0     | a held LOAD. A STORE and a REDUCE   | against the           |        |
|                     |                         | that leave at one edge while a VALU | reference, CONFLICTS  |        |
|                     |                         | op of their wave arrives behind     | readbacks against the |        |
|                     |                         | another. A VALU op leaving op-queue | model                 |        |
|                     |                         | entry 3 with two sources in bank 0. |                       |        |
|                     |                         | A dependent op forwarded into       |                       |        |
|                     |                         | collector 1 from EX2.               |                       |        |
+---------------------+-------------------------+-------------------------------------+-----------------------+--------+
| store_stress        | Stores from every SIMD  | ``st_ready`` low for 100 to 220     | Store pass and drain  | pass   |
|                     | under long              | cycles between random patterns (20, | checks, every store   |        |
|                     | back-pressure           | 50 and 80% high) and bursts of 1 to | against the reference |        |
|                     |                         | 4 and 1 to 12 cycles, played in a   |                       |        |
|                     |                         | loop. 176 stores of four SIMDs and  |                       |        |
|                     |                         | four waves, each register written   |                       |        |
|                     |                         | by a VALU op on the edges before    |                       |        |
|                     |                         | and after its store, with a compare |                       |        |
|                     |                         | on either side in one store in      |                       |        |
|                     |                         | five.                               |                       |        |
+---------------------+-------------------------+-------------------------------------+-----------------------+--------+
| store_skew          | East order with sources | Stores of SIMD0 to SIMD3 in that    | Store pass checks,    | pass   |
|                     | ready in reverse        | order. The sender holds LOADs of    | every store against   |        |
|                     |                         | SIMD2, SIMD1 and SIMD0 and returns  | the reference         |        |
|                     |                         | them in that order with pauses of 4 |                       |        |
|                     |                         | and 10 cycles, and SIMD2's store    |                       |        |
|                     |                         | waits for an ADD3 that reads its    |                       |        |
|                     |                         | LOAD. ``st_ready`` high, low for    |                       |        |
|                     |                         | 120 cycles and at random. Then VALU |                       |        |
|                     |                         | chains of 6, 4 and 2 ops.           |                       |        |
+---------------------+-------------------------+-------------------------------------+-----------------------+--------+
| store_reset         | Reset with stores       | Five stores wait when ``rst_n``     | Store pass and drain  | pass   |
|                     | waiting for             | falls for 1 to 4 cycles, the oldest | checks, every store   |        |
|                     | ``st_ready``            | cut after 0 to 3 passes, with       | against the reference |        |
|                     |                         | ``st_ready`` low or high through    |                       |        |
|                     |                         | the reset. Reset two edges after    |                       |        |
|                     |                         | the last store is accepted, and     |                       |        |
|                     |                         | while stores stream at random       |                       |        |
|                     |                         | readiness. Registers loaded again   |                       |        |
|                     |                         | and stored after each reset.        |                       |        |
+---------------------+-------------------------+-------------------------------------+-----------------------+--------+
| store_release       | Waiting stores after    | Five stores wait through stalls of  | Drain and store pass  | pass   |
|                     | ``st_ready`` rises      | 100, 150 and 200 cycles and leave   | checks, every store   |        |
|                     |                         | at once, in bursts of 1, 2 and 3    | against the reference |        |
|                     |                         | cycles that cut a store, or at      |                       |        |
|                     |                         | random. Then stalls of up to 20     |                       |        |
|                     |                         | cycles. Every store written around  |                       |        |
|                     |                         | as in store_stress.                 |                       |        |
+---------------------+-------------------------+-------------------------------------+-----------------------+--------+
| store_conflict      | Store's read and a lane | A VALU op of wave 1 one edge before | Store pass and drain  | pass   |
|                     | write-back in one bank  | a store of wave 0 in the same SIMD, | checks, every store   |        |
|                     |                         | its destination in the bank of the  | against the           |        |
|                     |                         | store's pass 3, in every SIMD and   | reference, lanes held |        |
|                     |                         | bank. ``st_ready`` high, low for 30 | for a store pass in   |        |
|                     |                         | cycles and at random.               | each shape            |        |
+---------------------+-------------------------+-------------------------------------+-----------------------+--------+
| store_forward       | Store forwarding from   | A VALU op of wave 1 with two        | Store pass and drain  | pass   |
|                     | EX2 while its writer    | sources in one bank, behind a MED3  | checks, every store   |        |
|                     | waits in a collector    | and zero to three ADD3 ops of wave  | against the           |        |
|                     |                         | 0, and a store of its destination   | reference, a store    |        |
|                     |                         | one edge after it, in every SIMD    | pass in EX2 with the  |        |
|                     |                         | and bank, with COLLECTORS at 1 and  | next one in a         |        |
|                     |                         | 2. ``st_ready`` high.               | collector and a store |        |
|                     |                         |                                     | held for its writer   |        |
|                     |                         |                                     | in each shape         |        |
+---------------------+-------------------------+-------------------------------------+-----------------------+--------+
| store_pass3         | Store held for its      | A LOAD of wave 2 with its returns   | Store pass and drain  | pass   |
|                     | writer's pass 3         | held and a REDUCE of wave 2 behind  | checks, every store   |        |
|                     |                         | it. Six cycles after the returns    | against the           |        |
|                     |                         | are released, an ADD3 of wave 1     | reference, the store  |        |
|                     |                         | with sources in banks b, b + 1 and  | held on the pass-3    |        |
|                     |                         | b + 2 and a store of its result one | term in each case,    |        |
|                     |                         | edge later, in every SIMD and bank, | behind an older       |        |
|                     |                         | with COLLECTORS at 1 and 2. Then,   | collector in each     |        |
|                     |                         | with COLLECTORS at 2, an ADD3 of    | case of the second    |        |
|                     |                         | wave 0 held by refused reads while  | part                  |        |
|                     |                         | a MOV of wave 1 copies a register   |                       |        |
|                     |                         | still in EX2 and its result is      |                       |        |
|                     |                         | stored, in every SIMD and bank.     |                       |        |
|                     |                         | ``st_ready`` high.                  |                       |        |
+---------------------+-------------------------+-------------------------------------+-----------------------+--------+
| store_compare_pace  | Store held for the      | LOADs of v7 and v5 of wave 0, a     | Store pass checks,    | pass   |
|                     | compare of its wave     | CMPGE of wave 1 on v7 and v6 and a  | every store against   |        |
|                     |                         | store of v3 of wave 1 at four       | the reference, the    |        |
|                     |                         | consecutive edges in SIMD 0. The    | store held for its    |        |
|                     |                         | returns of v7 in five pass orders,  | compare in at least   |        |
|                     |                         | those of v5 in all 24, each case    | one case              |        |
|                     |                         | drained before the next.            |                       |        |
|                     |                         | ``st_ready`` high.                  |                       |        |
+---------------------+-------------------------+-------------------------------------+-----------------------+--------+
| store_compare_terms | Store held by each term | LOADs of other waves with returns   | Store pass and drain  | pass   |
|                     | of the compare pace     | timed into one bank, a compare of   | checks, every store   |        |
|                     | alone                   | wave 1 and a store of wave 1 behind | against the           |        |
|                     |                         | it, in three shapes. An older ADD3  | reference, the store  |        |
|                     |                         | of wave 0 held by the returns while | held on each term     |        |
|                     |                         | the compare reads the result of the | alone in each case    |        |
|                     |                         | MOV before it twice. A compare      |                       |        |
|                     |                         | operand of pass 2 still empty. A    |                       |        |
|                     |                         | MOV of wave 2 dispatched while the  |                       |        |
|                     |                         | compare waits. Every SIMD and bank. |                       |        |
|                     |                         | ``st_ready`` high.                  |                       |        |
+---------------------+-------------------------+-------------------------------------+-----------------------+--------+

The four runs from ``write_queue`` to ``queue_order`` reach states that the
booking of the OBAN-CU Specification, section 4.3, never lets the other runs
reach, because an op accepted after a cross-lane op or a chain arrives only
once the booked schedule has finished. The load sender holds back the returns
of a LOAD, as slow memory may, so that the ops behind it wait in the partition
longer than their booking. Where the reached state depends on a few cycles,
a run sweeps a gap or a release delay over several rounds. ``write_queue``
and ``queue_order`` track the write-queue slots, op-queue entries, stream
pops and collector forwards in the model, print how often each case
occurred, and stop the generator if a case they aim at never occurs.

The op format has no one-source add, so ``backlog`` uses MOV, each reading
the result of the one before. Two-source ADDs in the same chain meet 13
refused bank requests in the model at R17 and four independent MOVs meet 3,
which would take the case outside the bounds. The backlog runs hold the
bounds to their conditions (OBAN-CU Specification, section 3.3): the
generator stops if any bank request of any SIMD is refused during a case,
counting stream reads and write-queue writes where the model counts them and
collector reads otherwise, and no case waits for a load. The CONFLICTS
readback after each case is held to the model by the compare.

In ``store_held`` the pass buffer holds two stores (OBAN-CU Specification,
section 4.10). A held store that has been granted has left its VRF, and the
overwrite's write-back lands while the store still waits at the top. A store
behind two granted ones waits for its grant in its partition, and the
overwrite of its wave waits there as well. The generator stops unless the
overwriting op is accepted at least 16 cycles before ``st_ready`` rises. In
the case with a branch, the add, the reduction and the branch of the waiting
store's wave follow its grant, so ``br_valid`` shows when the store left the
VRF. With the per-SIMD store FIFOs of the earlier top the outcome came 54
cycles sooner. In the last case a wave waits for a LOAD whose returns the
sender holds back, and its store queues behind its adds in the sequencer
queue. The top grants the store at once, and the generator stops unless the
grant reaches the partition before the store.

The store runs hold ``st_ready`` low for 100 cycles and more, play random
and bursty patterns, and write each stored register on the edges around its
store, so a store that took its data or its lane mask at any other point of
the program would carry another value. While ``st_ready`` is low, rule 4 of
the OBAN-CU Specification, section 4.3, closes the west port once a SIMD has
two stores outstanding, so at most five stores wait. In ``store_stress``,
``store_reset`` and ``store_release`` the model reaches that depth, with two
stores granted into the pass buffer and three in the store-order FIFO
(OBAN-CU Specification, section 4.10).

In ``store_skew`` only the two stores granted into the pass buffer can read
their VRF, so the stores of SIMD2 and SIMD3 wait in their partitions for a
slot even though their sources are ready first. The generator notes the
cycle at which the first pass of each store reaches ``so_`` and stops unless
SIMD1's pass comes before SIMD0's, so that the second slot fills ahead of
the head slot, and SIMD3's store waits for its grant with its source ready.
With VALU chains in place of the held LOADs, booking holds each store back
until the chain ahead of it can meet the bound, so those sources become
ready in acceptance order, which the run reports. ``store_skew`` has no
drain check, because its oldest stores wait for LOADs.

Before the lane stall, ``store_conflict`` failed with 16 lines such as
``STORE GAP cycle 284: st_valid low with st_ready high after pass 2 of the
store accepted at edge 276``. The VALU op wrote its pass 0 into the bank of
the store's pass 3 in the cycle in which the store stream asked for that
bank. Lane write-back went first, so pass 3 reached ``so_`` one edge late
while the head slot of the pass buffer had no later pass of the store in
hand, and the east register stayed empty for one cycle between passes 2 and
3 with ``st_ready`` high. The model did the same, so only the store pass
checks caught it (OBAN-CU Design Review, W9). With the lane stall
(OBAN-CU Specification, section 5.4) the store keeps the bank and the lanes
hold for that cycle. The generator counts the stalls and stops unless every
shape has some. It counts 16 in each of the three shapes, and the run
passes.

The same idle cycle was in the traces of ``store_order`` (six times),
``lane_mask`` (four), ``conflicts`` (twelve), ``reductions`` (four) and
``mixed`` (one), which have no store flag. The model counts it as the event
"east idle inside a store" (``python3 model/gen_cases.py RUN --events``). On
the lane stall only ``conflicts`` has any, 8 cycles of another cause: a
store forwards a pass from EX2 while the lane write of its next pass still
waits in a collector for refused operand reads (OBAN-CU Design Review, W10).
With the store pace no run has any.

``store_forward`` reaches that case with the store checks on. The writer
reads two sources from one bank in every pass, and the wave 0 ops ahead of
it take the same banks, so one of its passes leaves the collector a cycle
late. The model counts each cycle in which a store pass is in EX2 while the
writer's next pass is still in a collector (8 with COLLECTORS at 1, 12 at
2). Before the store pace the store right behind the writer forwarded the
pass before the hole and then waited for the next one, and the run failed
with 20 lines such as ``STORE GAP cycle 613: st_valid low with st_ready
high after pass 0 of the store accepted at edge 607``. The model's trace
had the same 20 gaps, so only the store pass checks caught it. With the
store pace (OBAN-CU Specification, section 5.5) the store waits until the
writer's later passes can follow at every edge, in 16 and 24 cycles of the
two settings. The generator stops unless each setting has both counts, and
the run passes. It joined the ``conflicts`` list of both levels once it
passed.

``store_pass3`` reaches the pass-3 term of the store pace. A forwarded pass
0 also needs the writer's pass 3 in the oldest collector with every operand
full or in flight (OBAN-CU Specification, section 5.8). In the first part
the last return of the held LOAD and the REDUCE's pass 0 take bank *b* in
the two cycles before the ADD3's pass 2 leaves, and its pass-3 operand of
register *b* + 1 lies in that bank, so the store waits on an empty operand.
In the second part returns of two LOADs, the older ADD3's own write-back and
a REDUCE refuse that ADD3's pass-2 read in bank *k* for four cycles in a
row, while the writer sends passes 0 to 2 behind it. The writer copies the
register that the op before it in its wave has just written, so its pass 3
comes from EX2. A writer that read bank *k* itself would be served only
after the older ADD3, and its operand would still be empty. The model counts
the cycles in which the term alone holds a store ("store waits for its
writer's pass 3"), 48 in all, and the generator counts the 16 in which an
older collector stands ahead of the writer with every pass-3 operand in
hand. It stops unless every case has its cycle, and it was seen to stop with
a release delay of five cycles and with a writer that copies a register not
in EX2. Each of three hand mutants of the term (forced true, the
oldest-collector condition dropped, the operand condition dropped) fails
``store_pass3`` on ``st_valid`` mismatches and ``STORE GAP`` lines, and
every other run passes. The run is in the ``conflicts`` list of both levels.

``store_compare_pace`` reaches the compare term of the store pace. The
returns of the two LOADs go through the write queue, which outranks
collector reads, so the CMPGE can send pass 0 while its pass-1 operands are
still refused. Each return is sent in its cycle after the first LOAD's
acceptance edge (0 to 3 for v7, 4, 5, 6 and 9 for v5) or in the first cycle
after it with a credit, which puts the last return of v5 in cycle 10. On
the RTL before the store kept pace with its compare (648606d), the store
took its pass-0 mask byte from EX1 and then waited for the compare's pass 1,
and the bench reported ``STORE GAP cycle 161: st_valid low with st_ready
high after pass 0 of the store accepted at edge 153``, with passes taken at
edges 11, 13, 14 and 15 after the first LOAD. The model of that revision
had the same gap in 48 of the 120 cases, so only the store pass checks
caught it. With the compare term (OBAN-CU Specification, section 5.8) the
store waits one cycle in those 48 cases and its passes are taken at edges
12 to 15. The model counts the wait as "store waits for its compare to keep
pace", 48 cycles in this run and none in any other, and the generator stops
unless the run has one. The run is in the ``conflicts`` list of both levels.

``store_compare_terms`` reaches the other terms of the compare pace, each on
its own. When the store takes its pass-0 mask byte while the compare of its
wave sends pass 1, the compare must also be the oldest collector, have no
empty operand slot and not be held by the store's own lane stall (OBAN-CU
Specification, section 5.8). LOAD returns of other waves are sent in fixed
cycles after the last LOAD's acceptance and written into one bank, where
they refuse collector reads. In the first shape an ADD3 of wave 0, older
than the compare, has its pass-2 reads held back by the returns and by its
own pass-0 write. The compare reads the result of the MOV of wave 1 before
it as both sources, so its operands of passes 2 and 3 come from EX2 and it
sends passes 0 and 1 while the ADD3 waits. A compare with a read left in
that bank would wait behind the ADD3, because collector reads are served
oldest first. In the second shape the compare sends pass 1 with an operand
of pass 2 still empty, and that read is granted only in the same cycle, a
cycle too late. In the third the compare's pass-1 read comes a cycle late, a
MOV of wave 2 dispatches in between, and its lane write in EX1 lies in the
bank of the store's pass 1. Each shape is played in every SIMD with its
registers moved through every bank. The model counts the cycles in which
each term alone holds the store ("store waits for a compare behind an older
collector", "with an empty operand", "that the lane stall would hold"), 16
of each, and the generator stops unless every case has one. With each of
three hand mutants that drop the terms (the oldest and operand conditions,
the lane stall condition, the oldest condition alone) the run fails on
``st_valid`` mismatches and ``STORE GAP`` lines, and every other run passes.
The run is in the ``conflicts`` list of both levels.

Before the LOAD class (revisions 6f0a377 to R16 of section 6), the OBAN-CU
Interface and Register Manual, section 5.2, left the order of a store and a
load return to the same register free, so the store variant of
``load_war`` checked the acceptance order of section 5.1 of that manual
rather than a stated rule. The same section asked the sender not to return
a load to a register that an op in flight reads, which no sender can see at
the ports, so the ADD variant of ``load_war`` broke that rule in the only
way a sender could. With the LOAD class both variants check stated rules.

4. Runs That Must Fail
======================

Each check of the testbench is shown to fail on a bad input. ``tb/run.sh``
accepts the failure only with the reason given below.

+------------------+-----------------------------------------+------------------------------+
| Run              | Bad input                               | Required line                |
+==================+=========================================+==============================+
| bad_store        | Expected ``st_data`` of one cycle with  | ``MISMATCH``                 |
|                  | bit 0 inverted                          |                              |
+------------------+-----------------------------------------+------------------------------+
| bad_arch         | Architectural pass 0 of a lone store    | ``ARCH MISMATCH``            |
|                  | with bit 0 inverted                     |                              |
+------------------+-----------------------------------------+------------------------------+
| bad_latency      | A lone store with ``st_ready`` low for  | ``latency bound missed``     |
|                  | 16 cycles in a latency run              |                              |
+------------------+-----------------------------------------+------------------------------+
| bad_gap          | Two stores held for 40 cycles. The      | ``STORE GAP``                |
|                  | testbench sees ``st_valid`` low in the  |                              |
|                  | cycle in which the first store's pass 1 |                              |
|                  | is taken                                |                              |
+------------------+-----------------------------------------+------------------------------+
| bad_stale        | Four stores held when a reset comes.    | ``STORE STALE``              |
|                  | The testbench sees ``st_valid`` high in |                              |
|                  | the third cycle with ``rst_n`` low      |                              |
+------------------+-----------------------------------------+------------------------------+
| bad_drain        | As bad_gap, with the drain flag. The    | ``STORE DRAIN``              |
|                  | testbench sees ``st_valid`` low in the  |                              |
|                  | cycle in which the second store's pass  |                              |
|                  | 0 is taken                              |                              |
+------------------+-----------------------------------------+------------------------------+
| bad_order        | A store of SIMD0 held by a LOAD, with   | ``ARCH MISMATCH``            |
|                  | stores of SIMD1 and SIMD2 behind it.    |                              |
|                  | Architectural stores 0 and 1 swapped    |                              |
+------------------+-----------------------------------------+------------------------------+
| bad_simd_store   | ``simd_stall_operand`` with bit 0 of    | ``MISMATCH``                 |
|                  | the expected ``so_data`` of the store   |                              |
|                  | of w0 v1, pass 3, inverted (partition   |                              |
|                  | testbench, section 8)                   |                              |
+------------------+-----------------------------------------+------------------------------+

5. Sender Rule Demonstration
============================

``reset_stale`` repeats ``reset_load`` with a load sender that keeps the
returns cut by the reset and sends them with its new credits 12 cycles after
the new program's ADD has been accepted, as late returns from memory would
come. The reference ignores these returns, as the reset rules require of a
sender. The run is expected to show the corruption of r5 in the passes that
the old returns write, which demonstrates why the rule is needed and is not
a failure of the design. It is not listed in ``design.json`` and never sets
the exit status of ``tb/run.sh``.

Up to revision R16 the run shows the corruption: the stores of r5 differ from
the reference in passes 2 and 3, 1 to 3 and 3 for resets after 2, 1 and 3
passes. From revision R17 an old return arrives with no LOAD awaiting
returns, which also breaks the LOAD rules of the OBAN-CU Interface and
Register Manual, section 3.1. The model stops there ("load return into SIMD 0
with no LOAD"), so ``model/directed.py`` does not write the run and
``tb/run.sh`` reports it as not written. The response of the RTL to such a
return is not defined and was not simulated.

6. Results by Design Revision
=============================

Each revision was run with ``python3 model/directed.py`` on its own model and
then ``tb/run.sh`` (Verilator 5.046) on its RTL. The revisions are the
committed design 6f0a377 and the fixes of the OBAN-CU Design Review, section
2, in the order in which they were made. R15 and R16 were run together.

+------------------+--------------+--------------+--------------+--------------+
| Run              | 6f0a377      | R14          | R15, R16     | R17          |
+==================+==============+==============+==============+==============+
| latency          | FAIL (9, 16) | pass (8, 16) | pass (8, 16) | pass (8, 16) |
+------------------+--------------+--------------+--------------+--------------+
| transfer_latency | FAIL (9, 15) | pass (8, 15) | pass (8, 15) | pass (8, 15) |
+------------------+--------------+--------------+--------------+--------------+
| backlog          | FAIL         | FAIL         | pass (8, 15) | pass (8, 15) |
|                  | (24, 30)     | (23, 30)     |              |              |
+------------------+--------------+--------------+--------------+--------------+
| backlog_xlane    | FAIL         | FAIL         | pass (6, 13) | pass (6, 13) |
|                  | (32, 38)     | (31, 38)     |              |              |
+------------------+--------------+--------------+--------------+--------------+
| load_order       | FAIL         | FAIL         | FAIL         | pass         |
+------------------+--------------+--------------+--------------+--------------+
| load_war         | FAIL         | FAIL         | FAIL         | pass         |
+------------------+--------------+--------------+--------------+--------------+
| store_held       | pass         | pass         | pass         | pass         |
+------------------+--------------+--------------+--------------+--------------+
| reset_load       | pass         | pass         | pass         | pass         |
+------------------+--------------+--------------+--------------+--------------+
| reset_stale      | corrupts r5  | corrupts r5  | corrupts r5  | not written  |
+------------------+--------------+--------------+--------------+--------------+
| bad_store,       | fail as they | fail as they | fail as they | fail as they |
| bad_arch,        | must         | must         | must         | must         |
| bad_latency      |              |              |              |              |
+------------------+--------------+--------------+--------------+--------------+

Figures in parentheses are the worst store and branch latency in cycles,
counted at transfer edges. At 6f0a377 the other runs that
``design.json`` lists passed, and the ``latency`` run failed only through the
transfer-edge count (9 cycles for a dependent store). At every later
revision all twelve runs that ``design.json`` lists passed.

Up to R16, ``load_order`` failed at the store of the ADD's result in four of
its seven cases (three at R15, R16), in one to three of passes 1 to 3, among
them the case with no contention. ``load_war`` failed at all four passes of
both variants at 6f0a377 and R14, and of the ADD variant at R15, R16, where
the store variant happened to read r5 before the return was written.

The model differed from the reference in exactly the runs and passes where
the testbench did, so the RTL and the model shared each fault and the
model-versus-RTL compare alone passed them.

7. Mutant Check
===============

7.1 Scores
----------

The sign-off mutant check plays the twelve bench lists of ``design.json``
and ``designs/oban_simd.json`` against one-bit mutants of the RTL and
requires 26 of 30 drawn over all modules and 14 of 20 in control logic. The
scores below come from ``signoff run signoff/oban_cu.toml --only mutants``
and ``signoff run signoff/oban_simd.toml --only mutants``, before and after
the runs ``write_queue``, ``xlane_waits``, ``crossbar_held`` and
``queue_order`` joined the lists. Both checks drew the same mutants in both
runs.

+------------+-------------+---------------+-------------+---------------+
| Level      | All, before | Control,      | All, after  | Control,      |
|            |             | before        |             | after         |
+============+=============+===============+=============+===============+
| oban_cu    | 26 of 30    | 16 of 20      | 30 of 30    | 17 of 20      |
+------------+-------------+---------------+-------------+---------------+
| oban_simd  | 27 of 30    | 16 of 20      | 30 of 30    | 19 of 20      |
+------------+-------------+---------------+-------------+---------------+

The new runs were added to existing lists, so the bench still has twelve
entries. They are listed below with the survivors that each one catches.
Every catch was also seen on its own, with the mutated netlist of the check
running the single run.

+------------------------------+----------------------------------------------+
| List                         | Survivors caught                             |
+==============================+==============================================+
| ``+test=loads,load_order,    | Write queue of SIMD0: an entry in slot 3     |
| load_war,write_queue``       | that lives one cycle only, slot 3 writing an |
|                              | odd wave as even, and slot 2 not blocking a  |
|                              | younger writable entry                       |
+------------------------------+----------------------------------------------+
| ``+test=crossbar,            | Op-queue entry 3 of SIMD2 missing the end of |
| crossbar_held,xlane_waits``  | the cross-lane op of its wave. Store-stream  |
|                              | entry 1 of SIMD0 counting the end of another |
|                              | wave's cross-lane op. A cross-lane op of     |
|                              | SIMD1 starting with an older op of its wave  |
|                              | in EX2. Crossbar buffer row 3 loading in     |
|                              | every cycle (clock-gate test enable)         |
+------------------------------+----------------------------------------------+
| ``+test=conflicts,           | Op-queue push into entry 1 while a store and |
| queue_order``                | a reduction of its wave leave. Bank 0 read   |
|                              | order of op-queue entry 3. Collector 1       |
|                              | source 2 forward from EX2 in bank 0. The     |
|                              | reduction stream head keeping its wave at a  |
|                              | pop                                          |
+------------------------------+----------------------------------------------+

``store_skew``, ``store_reset``, ``store_release`` and ``store_stress`` later
joined the lists of ``store_order``, ``reset``, ``backpressure`` and
``mixed``. With them the ``oban_cu`` check again caught 30 of 30 and 17 of 20
in control logic, with the three survivors of section 7.2, and the twelve
lists took 5.96 s of simulation against the budget of 40 s. On the store
grant the scores are unchanged at both levels (``oban_cu`` 30 of 30 and 17
of 20, ``oban_simd`` 30 of 30 and 19 of 20), with the survivors of section
7.2, and the twelve lists took 5.09 s.

On the lane stall, with ``store_conflict`` in the ``conflicts`` list of both
files, the scores are again ``oban_cu`` 30 of 30 and 17 of 20 and
``oban_simd`` 30 of 30 and 19 of 20, with the same survivors. The checks
drew new mutants from the changed RTL. Among them the stall inverted at the
lane stage clock gate is caught by ``backpressure,store_held`` and the lane
write bank held at zero in the arbiter by ``config``.

On the store pace, with ``store_forward`` in the ``conflicts`` list of both
files, the scores are again ``oban_cu`` 30 of 30 and 17 of 20 and
``oban_simd`` 30 of 30 and 19 of 20, with the same survivors. Neither check
drew a mutant from the pace logic. The RTL before the pace fails
``conflicts`` and ``store_forward`` on the vectors written for it, which
shows that the two runs depend on the rule.

With ``store_compare_terms`` in the ``conflicts`` list of both files, the
scores are again ``oban_cu`` 30 of 30 and 17 of 20 and ``oban_simd`` 30 of
30 and 19 of 20, with the same survivors. The partition's check drew
``'|compare_finishing' stuck at 1`` in the compare pace, which
``store_compare_pace`` passes and ``store_compare_terms`` fails.

7.2 Listed Survivors
--------------------

The survivors below change no port in any state that the unit can reach
from a reset, so no run can catch them. They are listed rather than
answered with a test.

+-------------+---------------------------------+------------------------------+
| Level       | Mutant                          | Reason                       |
+=============+=================================+==============================+
| oban_cu     | ``oban_simd_opqueue.sv``, line  | At most two leave events of  |
| (control)   | 252, case ``3'd3`` never        | one wave occur at one edge   |
|             | matched, in ``above_count`` of  | (below).                     |
|             | ``u_simd1``                     |                              |
+-------------+---------------------------------+------------------------------+
| oban_cu     | ``oban_simd_opqueue.sv``, line  | As above. The push path sees |
| (control)   | 252, case ``3'd3`` never        | store, reduction and LOAD    |
|             | matched, in ``entry_count`` of  | events only, of which at     |
|             | ``u_simd2``                     | most two coincide.           |
+-------------+---------------------------------+------------------------------+
| oban_cu     | ``oban_simd_opqueue.sv``, line  | The default arm needs four   |
| (control)   | 253, bit 3 of entry 2's count   | leave events at one edge.    |
|             | inverted in ``count - 4'd4``,   |                              |
|             | ``u_simd1``                     |                              |
+-------------+---------------------------------+------------------------------+
| oban_simd   | ``oban_simd_collector.sv``,     | The slot is never empty      |
| (control)   | line 100, ``valid`` of          | while its collector is empty |
|             | collector 0 stuck at 1 in       | once a reset has acted       |
|             | ``empty`` of                    |                              |
|             | source 1, bank 0                | (below).                     |
+-------------+---------------------------------+------------------------------+

A queued VALU op counts four kinds of events of its wave: a store leaving, a
reduction leaving, the fourth return of a LOAD written and, one edge late,
the last result of a cross-lane op written. Each of these ops is older than
the VALU op, since younger ops of the wave wait for it. By the order rules
of the OBAN-CU Specification, section 5.2, a stream op starts only after
every older LOAD and cross-lane op of its wave has finished, and a LOAD or
cross-lane op starts only after every older op of its wave is gone. A stream
op handles its pass 3 at least three cycles after its pass 0, a LOAD writes
its returns only from the cycle after its start, and one crossbar serves
the cross-lane ops one at a time. So a LOAD or a cross-lane op never ends at the
edge at which a stream op of the same wave leaves, and only a store and a
reduction can leave together. Three or four events at one edge, and a push
with three, cannot occur.

A collector empties after sending pass 3, and by then each of its twelve
operand slots has been full for the pass that used it, so all stay full
until the next allocation. A slot can be left empty with the collector
empty only by a reset that cuts an op. In the first cycle after the reset
edge, the streams, EX2, the write queue and the issue register are all
clear and no other access asks for a bank, so the read that the mutant adds
is granted at once. The slot is full two cycles later, before any op can
reach the partition, and the read is neither refused nor counted by
CONFLICTS. The check's proof starts from a state of all zeros, in which the
slot is empty, so it could not set this mutant aside.

8. Partition Runs
=================

8.1 Partition Testbench
-----------------------

The partition testbench ``tb/oban_simd_tb.sv`` drives every input of one
``oban_simd`` from per-cycle vectors and compares its outputs in every cycle
with the trace of the partition model (``Partition`` in
``model/oban_model.py``). A difference is printed as ``MISMATCH cycle N port
P expected X actual Y``. ``so_mask`` and ``so_data`` are compared while
``so_valid`` is expected high, ``xo_xlane`` and ``xo_data`` while
``xo_valid`` is, and ``cfg_rdata`` while ``cfg_rvalid`` is, so every
readback of COLLECTORS, PASSES and CONFLICTS is held to the model.
``scan_out`` is not compared. ``tb/run.sh`` builds the testbench once for
each NUM_COLLECTORS that its runs need, and a run written for another value
fails.

``python3 model/simd_cases.py`` writes the runs. Its sender plays the top's
side of the partition ports (OBAN-CU Interface and Register Manual, section
8) and draws every free choice at random within the rules below.

- Four op-queue and four write-queue credits, each used from the cycle after
  its ``iss_credit`` or ``wb_credit`` pulse, two cycles sooner than the top
  can use it.
- One ``so_grant`` per store in store order, never more than two granted
  stores whose pass 3 has not left ``so_``, and possibly before the store's
  issue.
- Load returns in LOAD order, in any pass order, from three cycles after the
  LOAD is accepted at the top and possibly before its issue, only with two
  write-queue credits in hand.
- Each cross-lane result computed from the ``xo_`` passes of its op and sent
  in pass order with ``wb_xlane`` high, and one XLANE in flight at a time.
- Stores, reductions and LOADs limited as rules 4, 5 and 7 of the OBAN-CU
  Specification, section 4.3, limit them.

The sender also holds every store on ``so_`` to an untimed reference that
applies each op at its issue and each load at its LOAD, and stops on any
difference.

8.2 Runs
--------

The partition runs are listed in the next table, whose Build column gives
the NUM_COLLECTORS of the testbench that plays each run.

+---------------------+------+-------------------------------------------+------------------------+--------+
| Run                 | Build| Stimulus                                  | Check                  | Result |
+=====================+======+===========================================+========================+========+
| simd_stall_operand  | 3    | LOADs of v0 to v3 of waves 0 to 2,        | Every output against   | pass   |
|                     |      | COLLECTORS written with 1 and 60 idle     | the model, readbacks   |        |
|                     |      | cycles. Then 49 cycles of issues, returns | included. The          |        |
|                     |      | and grants in which the pass 3 of ADD w0  | generator stops unless |        |
|                     |      | v2 = v2 + v2 is held in EX1 by the lane   | the model holds the    |        |
|                     |      | stall of a store of w2 v1, and SHLADD w0  | ADD's pass 3 in EX1 in |        |
|                     |      | v0 = (v2 << v2) + v1 is allocated in that | cycles 34 and 35 of    |        |
|                     |      | stall cycle. An OR of v0 and v2 into w0   | the case, with the     |        |
|                     |      | v1 and a store of w0 v1 follow. Thread 24 | stall in cycle 34 and  |        |
|                     |      | of w0 v2 is 0x3a before the ADD and of    | the SHLADD allocated   |        |
|                     |      | the reloaded w0 v1 is 0.                  | in it                  |        |
+---------------------+------+-------------------------------------------+------------------------+--------+
| simd_random         | 3    | 15 random programs with COLLECTORS at 1,  | Every output against   | pass   |
|                     |      | 2 and 3 in turn, then 6 variants of the   | the model, readbacks   |        |
|                     |      | stall case (below)                        | included               |        |
+---------------------+------+-------------------------------------------+------------------------+--------+
| simd_random_default | 2    | As ``simd_random``, for the default       | As ``simd_random``     | pass   |
|                     |      | NUM_COLLECTORS                            |                        |        |
+---------------------+------+-------------------------------------------+------------------------+--------+

A random program uses two to four waves over three to five registers each.
Each wave is a chain of dependent VALU ops, a stream of stores, or a mix of
every class (VALU ops with compares and SEL, STORE, LOAD, REDUCE and XLANE).
After 40 ops every register is stored, and COLLECTORS, PASSES and CONFLICTS
are read. Unused fields of ``iss_op`` carry random values.

A variant is the case of ``simd_stall_operand`` with its waves, its
registers (each kept in its bank), its VALU opcodes (of the same number of
sources), its data and the spacing of its cycles (each gap one cycle longer
or shorter, or kept) drawn at random, followed by a store of every register.
A draw that breaks a port rule is dropped. A draw is kept only where the
model allocates a VALU op in a stall cycle behind the writer's pass 3 in
EX1, the pass's old value differs from the new one, and no other access
takes that pass's bank in the next cycle, so a read of it there would
return the old value. ``simd_random`` kept 6 of 163 draws and
``simd_random_default`` 6 of 328, all with COLLECTORS at 1.

Random programs alone seldom reach a case that shows. Of 1,400 programs of
the generator, 8 allocated a VALU op in a stall cycle behind its writer. In
all 8 another access took the pass's bank in the next cycle, and in 7 of
them another collector request was refused in that cycle, so a wrong
request would have been refused without changing CONFLICTS. A trial version
of ``simd_random`` that kept those 8 programs failed on the RTL of 648606d
only at the CONFLICTS readback of the eighth (``MISMATCH cycle 7282 port
cfg_rdata expected 0x22 actual 0x23``).

8.3 Results
-----------

The runs were played on the RTL of 648606d, before the operand wait on a
held EX1, and of 97e5ba7, with it, as the next table shows.

+---------------------+-----------------------------------+-------------------+
| Run                 | 648606d                           | 97e5ba7           |
+=====================+===================================+===================+
| simd_stall_operand  | FAIL, 2 mismatches at ``so_data`` | pass              |
+---------------------+-----------------------------------+-------------------+
| simd_random         | FAIL, 20 mismatches shown, first  | pass              |
|                     | at cycle 5623                     |                   |
+---------------------+-----------------------------------+-------------------+
| simd_random_default | FAIL, 20 mismatches shown, first  | pass              |
|                     | at cycle 5719                     |                   |
+---------------------+-----------------------------------+-------------------+
| bad_simd_store      | fails as it must                  | fails as it must  |
+---------------------+-----------------------------------+-------------------+

On 648606d the store of w0 v1 carries thread 24 of pass 3 as 0x03a00074
instead of 0x07400074 (``MISMATCH cycle 199 port so_data``, low word
``03a00074`` against ``07400074``), and the store of w0 v0 that follows
carries 0x03a00000. The SHLADD's slot for v2 pass 3 read bank 1 in the
cycle after the stall, while EX1 still held the ADD's pass 3, and so took
the value from before the ADD. CONFLICTS read back 19 on both revisions. In
both random runs every one of the 6 variants fails on 648606d, counted with
the testbench's limit of 20 reported lines raised, and the 15 random
programs before them (up to cycles 5419 and 5518) pass.
Each run takes under 0.5 s of simulation, and building the testbench for
both NUM_COLLECTORS values about 20 s.

9. Open Items
=============

- ``design.json`` allows twelve bench runs and lists twelve. The directed
  runs join existing entries as lists, and a new run must do the same.
  ``store_conflict`` joined the ``conflicts`` list of both levels once it
  passed.
- ``store_forward`` joined the ``conflicts`` list of both levels once the
  store pace let it pass (OBAN-CU Design Review, W10).
- ``store_pass3`` joined the ``conflicts`` list of both levels. The mutant
  check of ``signoff`` has not been run with it.
- ``store_compare_pace`` holds its store only while the compare does not
  dispatch. ``store_compare_terms`` holds a store on each of the other terms
  of the compare pace alone, always at the store's pass 0 with the compare
  about to send pass 1. A compare that sends pass 2 at that point is built
  by no run.
- The first shape of ``store_compare_terms`` compares a register with
  itself, so the mask bytes of its 16 stores are all zero. A compare behind
  an older collector can have every operand only when both reads in the
  refused bank come from EX2.
- ``store_compare_terms`` joined the ``conflicts`` list of both levels.
  The bench and mutant checks of ``signoff`` pass with it, and the coverage
  check has not been run with it.
- ``store_compare_pace`` joined the ``conflicts`` list of both levels. The
  sign-off has not been run with it.
- The directed runs must be written again with ``python3 model/directed.py``
  after every change of the model.
- The RTL's response to a load return that breaks the reset or LOAD rules is
  not simulated (section 5).
- The partition runs are not in the bench lists of ``design.json`` or
  ``designs/oban_simd.json``, so the sign-off bench and mutant checks do not
  play them, and CI (``make check``) does not run ``tb/run.sh``.
- The partition testbench does not compare ``scan_out``, which the model
  does not give.
- Random programs alone reach a stall case that shows at the ports about
  once in 1,400 (section 8.2), and the variants show it only with
  COLLECTORS at 1.
- The top-level testbench runs in Verilator only, which has two states. In
  Icarus 13 it fails on the RTL of every commit tried, so it gives no
  four-state check; the short four-state reset simulation is
  ``tb/xprop_tb.sv`` (``make check-xprop``).
