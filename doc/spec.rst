.. ==========================================================================
.. spec.rst : OBAN-CU specification, floorplan and clocking
.. ==========================================================================

========================
OBAN-CU Specification
========================

1. Design
=========

OBAN-CU is the vector datapath of one GPU compute unit, built on ASAP7 with
an 800 MHz core clock. Four identical SIMD partitions (``oban_simd``, placed
as ``u_simd0`` to ``u_simd3``) each hold up to eight 32-thread waves and run
them on 8 INT32 lanes over four passes, following the cadence of "The AMD GCN
Architecture: A Crash Course", Part 3 (Anatomy of a GCN Compute Unit) and
Part 4 (Arbitration). The top level (``oban_cu``) holds the issue sequencer,
the cross-lane crossbar, the reducers, the scalar register file (SRF), the
uniform-branch compare, configuration and the port logic. Data enters on the
west edge and leaves on the east edge. Ports, op format, ordering rules and
registers are specified in the OBAN-CU Interface and Register Manual; this
document gives the organisation and timing behind them.

Each partition's vector register file (VRF) is four banks of 256 rows by
256 bits, each bank four ``fakeram_256x64`` macros side by side (16 per
partition, 64 in all). The single-port 256x128 macro of the original plan is
withdrawn and appears nowhere in the design.

The RTL is frozen. A change after the freeze needs its reason from a
report, a review finding or a failing test, and the die outline (section
7.3) is fixed with it.

The main figures are listed below.

+------------------------------------+-------------------+-------------------+
| Item                               | Value             | Source            |
+====================================+===================+===================+
| Core clock                         | 1.25 ns (800 MHz) | requirement       |
+------------------------------------+-------------------+-------------------+
| Peak rate                          | 32 lane ops/cycle | 4 x 8 lanes       |
+------------------------------------+-------------------+-------------------+
| Sustained rate, 2 collectors,      | 27.2 lane ops     | reference model,  |
| three-source mix, 8 waves per SIMD | per cycle (SIMDs  | section 6         |
|                                    | in turn), 14.5    |                   |
|                                    | (SIMD at random)  |                   |
+------------------------------------+-------------------+-------------------+
| Store latency, lone                | 6 cycles          | section 3         |
+------------------------------------+-------------------+-------------------+
| Store latency bound                | 8 cycles          | requirement       |
+------------------------------------+-------------------+-------------------+
| Reduction to branch, lone          | 13 cycles         | section 3         |
+------------------------------------+-------------------+-------------------+
| Reduction to branch bound          | 17 cycles         | requirement       |
+------------------------------------+-------------------+-------------------+
| Macros                             | 64 VRF, 4 SRF     | section 7         |
+------------------------------------+-------------------+-------------------+

2. Clocking and Reset
=====================

There is one clock domain. ``clk`` runs the core clock ``core_clk`` (1.25 ns)
in functional mode ``func`` and the scan clock ``scan_clk`` (10 ns) in scan
shift mode ``shift``, on the same port. The fabric beyond the unit is
ratio-synchronous, so the unit has no clock-domain crossing and no
synchronizer.

Clock gates are explicit ``oban_clock_gate`` wrapper instances of the ASAP7
integrated clock gate. Their test enable is driven by ``scan_en`` or
``test_mode``, so every gated register shifts and captures in test. They gate
the wide storage that loads rarely: collector operand slots, the crossbar
buffer, the store pass buffer and the load-return buffer. One more gate
holds the lane stage registers EX1 and EX2 through a lane stall (section
5.4).

``rst_n`` comes from the chip's reset sequencer in the core domain and is
timed as data. It passes three register stages at the top (section 3.2 of the
Interface and Register Manual). A reset loses every op, load return and store
in flight, and the load sender must discard the returns of every load
requested before the reset, including those still in the memory system,
because nothing in the unit can tell them from new ones. Every register that
needs a reset value uses a synchronous reset, because no ASAP7 scan flip-flop
has an asynchronous one. Storage that needs no reset value (data slots, FIFO
payloads) has none.

Scan uses muxed flip-flops in 16 chains per partition, and the top's own
flip-flops are stitched into the same 16 chains after ``u_simd3``. At the
top, ``scan_in`` feeds ``u_simd0``, then ``u_simd1``, ``u_simd2`` and
``u_simd3``, as the RTL connects them, and ``u_simd3``'s ``scan_out`` feeds
the top's own segment of each chain, which ends in a buffer or, where the
segment is odd, an inverter that drives the top's ``scan_out``. Every
partition scan pin thus keeps the driver that the RTL gives it.

3. Pipelines and Fixed Latency
==============================

3.1 Store and Reduction Tables
------------------------------

Both fixed latencies run from transfer edge to transfer edge. Edge 0 is the
edge that accepts the op on the west port (``op_valid``, ``op_ready`` and
``rst_n`` high). A store's latency ends at the edge at which the load-store
unit takes its pass 0 (``st_valid``, ``st_ready`` and ``rst_n`` high). The
branch link has no ready, so a branch outcome is taken at the first edge at
which ``br_valid`` is high, and the reduction-to-branch latency ends there.
The lone cases below run without bank conflicts and with ``st_ready`` high.

+------+------------------------------+------------------------------------+
| Edge | Store                        | Reduction and branch               |
+======+==============================+====================================+
| 0    | op input register            | op input register                  |
+------+------------------------------+------------------------------------+
| 1    | issue register, store grant  | issue register                     |
|      | register (``so_grant``)      |                                    |
+------+------------------------------+------------------------------------+
| 2    | partition issue register and | partition issue register           |
|      | grant register               |                                    |
+------+------------------------------+------------------------------------+
| 3    | SRAM samples the row of      | SRAM samples the row of pass 0     |
|      | pass 0                       |                                    |
+------+------------------------------+------------------------------------+
| 4    | ``so_`` register, pass 0     | ``xo_`` register, pass 0           |
+------+------------------------------+------------------------------------+
| 5    | east output register,        | reducer input register, pass 0     |
|      | ``st_valid`` high            |                                    |
+------+------------------------------+------------------------------------+
| 6    | pass 0 taken                 | partial result, pass 0             |
+------+------------------------------+------------------------------------+
| 7-9  | passes 1 to 3 taken          | accumulator, passes 0 to 2         |
+------+------------------------------+------------------------------------+
| 10   |                              | wave result                        |
+------+------------------------------+------------------------------------+
| 11   |                              | SRF write, compare on the bypass   |
+------+------------------------------+------------------------------------+
| 12   |                              | ``br_valid`` high                  |
+------+------------------------------+------------------------------------+
| 13   |                              | outcome taken                      |
+------+------------------------------+------------------------------------+

A lone store therefore takes 6 cycles and a lone reduction resolves in 13.
The store is granted in cycle 0, while it is in the op input register
(section 4.10). Its grant reaches the partition's grant register at edge 2
together with the op, and pass 0 is read in cycle 2 as it would be without
a grant. The partition's ``so_`` register feeds the east output register
directly, through wire, the AND-OR that selects the SIMD of a pass-buffer
slot and the AND-OR into the east output register, within the 625 ps that
the port budget gives the top (section 8).

3.2 VALU Pipeline
-----------------

A VALU op accepted at edge 0 with a free collector and its sources in four
different banks for pass 0 runs as follows: issue register at edge 1,
partition issue register at edge 2, collector allocation and bank reads in
cycle 2, SRAM sampling at edge 3, operands in the collector at edge 4,
dispatch in cycle 4, EX1 at edge 5, EX2 at edge 6, write-back sampled by the
SRAM at edge 7. Pass *p* follows pass 0 by *p* cycles when its operands are
present.

A dependent store (same wave, accepted at edge 1, reading the VALU op's
destination) takes pass 0 from EX2 in cycle 6 into ``so_`` at edge 7 and the
east output register at edge 8, and the load-store unit takes it at edge 9,
8 cycles after its acceptance. A dependent reduction takes pass 0 into
``xo_`` at edge 7, raises ``br_valid`` in cycle 15, and its outcome is taken
at edge 16, 15 cycles after its acceptance. A compare followed by a store of
the same wave forwards the new lane mask from EX1, which gives the same 8
cycles. The dependent store is granted in cycle 1 and holds its grant from
cycle 3, well before it can read pass 0.

3.3 Conditions of the Bounds
----------------------------

The store bound (8 cycles) and the reduction-to-branch bound (17 cycles) hold
in all traffic, whatever the backlog of the op's SIMD and wave, while
``st_ready`` is high, no bank conflict delays any op, no op waits for a load
return, and the branch is accepted by edge 11 after its reduction. A LOAD
finishes when the load sender has returned its data, which the unit cannot
schedule, so an op that waits for a LOAD, directly or behind other ops of its
SIMD, is outside the bounds, as is an op behind a store held by ``st_ready``.
A bank conflict is a cycle in which a bank refuses a request because another
access of higher priority takes it (section 5.4), whether the request is a
collector read, a stream read, a write-queue write or a lane write-back held
by a lane stall.

Under these conditions the store grant (section 4.10) never delays a store
beyond its booking. A store booked into the east output register from edge
*E* takes the slot freed by the store two ahead of it, whose last pass is
booked into the east register by edge *E* - 5, and is therefore granted by
cycle *E* - 5. A store that waits for its grant holds the later ops of its
wave no longer than the booking allows, because ``op_ready`` holds every op
back until the east booking has fallen to at most 8.

Slot booking (section 4.3) holds ``op_ready`` low whenever one more store or
reduction, accepted at the next edge, could miss its bound. It books the east
port, each ``xo_`` port, the crossbar and each partition's lanes as nominal
schedules, so back-to-back, all-SIMD and backlogged traffic, ops waiting in a
sequencer queue or for a collector, and ops behind a cross-lane op of their
wave all meet both bounds. Any pipeline stage added for timing must come out
of the margins above: 2 cycles for a lone store, 4 for a lone reduction. A
store that reads the result of the VALU op accepted one edge before it has
no margin.

4. Top Level
============

4.1 Op Input
------------

The op input register takes ``op_data`` at every edge that accepts an op.
During the next cycle the op is steered by class.

- NOP and reserved classes are dropped.
- CONFIG goes to the configuration unit (section 4.9).
- BRANCH is pushed into the branch queue (section 4.8) at the next edge.
- STORE and REDUCE are *bypassed* to the issue register at the next edge if
  the sequencer queue of their SIMD holds no op of the same wave and no
  STORE or REDUCE of any wave. Otherwise they are pushed into that queue, so
  the stores and the reductions of one SIMD reach it in acceptance order.
- VALU, XLANE and LOAD are candidates for issue in this cycle when the
  queue of their SIMD is empty (section 4.2), and are pushed into the queue
  if they are not issued.

4.2 Sequencer
-------------

The sequencer has one queue of four entries per SIMD. A queue issues in
order, from its head. In each cycle the candidate of SIMD *s* is its queue's
head, or, with the queue empty, a VALU, XLANE or LOAD op of SIMD *s* in the
op input register. A candidate is eligible as follows.

- VALU: the sequencer holds a credit for SIMD *s*. Each SIMD starts with four
  credits (the partition's op-queue entries), spends one per VALU op issued
  and gets one back for each ``iss_credit`` pulse, one edge after the pulse.
- XLANE: no cross-lane op is in flight, and every XLANE op accepted before
  it has been issued. An XLANE op is in flight from its issue until the
  crossbar has sent its last result pass. Each XLANE op takes a ticket at
  acceptance, and only the oldest ticket not yet issued is eligible.
- LOAD: always. It takes no credit, since the partition keeps it in a LOAD
  queue of its own.
- STORE and REDUCE from a queue: always.

If a bypassed STORE or REDUCE is in the op input register, it takes the issue
register and no other op issues in that cycle. Otherwise a round-robin
arbiter grants one eligible candidate, searching from the SIMD after the one
granted last; the pointer moves only on a grant. The issue register drives
``iss_valid`` of the granted SIMD and the shared ``iss_op`` bus.

4.3 Slot Booking and op_ready
-----------------------------

``op_ready`` is a register. Its next value is computed in each cycle from the
state that the unit will have after the next edge, including any op accepted
at that edge. It is high only if the port is open and all of the following
hold, so that one more op of any class, accepted at the edge after, can
neither overflow a queue nor miss a bound.

1. Every sequencer queue holds at most 3 entries, counting the op in the op
   input register against its SIMD's queue.
2. The branch queue holds at most 3 entries, counting a branch in the op
   input register.
3. East booking ``B`` is at most 8 (below).
4. For every SIMD, at most one store is outstanding. A store is outstanding
   from its acceptance until the edge at which the load-store unit takes its
   fourth pass.
5. For every SIMD, reduction booking ``R[s]`` is at most 9 and at most
   three reductions are in flight. A reduction is in flight from its
   acceptance until its SRF write.
6. For every SIMD, lane booking ``P[s]`` is at most 5.
7. For every SIMD, at most 12 load returns are owed. Each accepted LOAD
   owes four, and each return sent from the load-return buffer to ``wb_``
   pays one, so at most four LOADs of a SIMD await returns.
8. No configuration read is in flight, and the readback queue holds at most
   one entry.

The count of rule 5 is kept in the booking logic beside ``op_ready``. It
steps up for a REDUCE in the op input register and down at each SRF write,
which the booking takes from its own copy of the reducer's write flag. The
copy is loaded from the reducer's partial result register one edge ahead of
the write, so the freed slot shows in ``op_ready`` in the same cycle as
before.

The booking counters are nominal schedules and never wait for the real ops.
Each counts edges from the current edge and steps down by one at every edge,
to no lower than zero. ``P[s]`` is the edge at which the last op booked into
SIMD *s* has its pass 0 in EX1 (for a store or reduction, its first output
pass, and for a cross-lane op, the end of its result writes). ``X`` is the
first cycle in which the crossbar can take another XLANE op. ``W[s]`` holds
the wave of the last VALU, STORE, REDUCE or XLANE op of SIMD *s*. When an op
is accepted at an edge, with *p* the value of ``P[s]`` and *x* that of ``X``
before that edge, and ``B`` and ``R[s]`` already stepped down, its own
counters are set as in the next table.

+---------+--------------------------------------------------------------------+
| Class   | Booking step                                                       |
+=========+====================================================================+
| VALU    | ``P[s]`` = max(5, *p* - 1 + *k*), with *k* = 6 if the op's wave is |
|         | ``W[s]``, else 4                                                   |
+---------+--------------------------------------------------------------------+
| STORE   | *f* = max(4, *p* + 1), ``B`` = max(5, ``B``, *f* + 1) + 4,         |
|         | ``P[s]`` = *f* + 3                                                 |
+---------+--------------------------------------------------------------------+
| REDUCE  | *f* = max(4, *p* + 1, ``R[s]``), ``R[s]`` = *f* + 5,               |
|         | ``P[s]`` = max(``P[s]``, *f*)                                      |
+---------+--------------------------------------------------------------------+
| XLANE   | *f* = max(2, *p* + 5, *x* + 1), ``X`` = *f* + 12,                  |
|         | ``P[s]`` = *f* + 16                                                |
+---------+--------------------------------------------------------------------+

The step of each class then sets ``W[s]`` to the op's wave. A LOAD changes no
booking, because the ops that wait for it are outside the bounds. All
counters reset to zero. The steps follow the pipelines of sections 3 and 5
with no bank conflict. A VALU op runs its four passes after those of the op
booked before it in the same SIMD, and two cycles later if that op is of its
own wave, which must leave its collector before the next can enter one. A
store or reduction that reads the result of the last VALU op takes its pass 0
from EX2 two edges after that op's pass 0 enters EX1, so its first output
pass is booked at *f*. Passes of one reduction follow each other with one
idle edge where the stream forwards a pass and the lane write of the next
pass reaches EX2 an edge late, which the reduction's fifth ``xo_`` edge
covers. A store instead waits until its writer's later passes can follow at
every edge (section 5.5), and a lane write-back never delays a store's later
pass (section 5.4), so a store's four passes leave back to back. A cross-lane op starts reading in cycle *f*, once every older
op of its SIMD has left EX2 and the crossbar is free. Its last result is written 14 cycles later under
the write-queue credits of section 4.4, and later ops of its wave start after
that.

A store accepted at edge *a* is booked into the east output register from
edge *a* + max(5, ``B``, *f* + 1), which rules 3 and 6 keep at or below
*a* + 7, so its pass 0 is taken by edge *a* + 8. A reduction's pass 0 is
booked into ``xo_`` by edge *a* + 8 under rules 5 and 6, and its outcome is
taken 9 edges later, by edge *a* + 17. Because ``op_ready`` cannot see the
next op's class, SIMD or wave, rule 6 holds every op back while any SIMD's
lanes are booked past the point at which a dependent store would miss. Two
VALU ops of one SIMD accepted at adjacent edges, for example, hold
``op_ready`` low for three cycles, and an XLANE op for about 13.

4.4 Load Return
---------------

The load input register takes ``ld_valid``, ``ld_data`` and ``ld_tag`` at
every edge with the port open. At the next edge the return is pushed into
the four-entry load-return buffer. In each cycle the buffer's head is sent to
the ``wb_`` output register of its SIMD if that SIMD has at least two
write-queue credits and the crossbar does not use that SIMD's ``wb_`` in the
cycle, and the head is popped at that edge. Each SIMD starts with four
write-queue credits, spends one per ``wb_`` write and gets one back one edge
after each ``wb_credit`` pulse. A load return leaves one credit unspent, so
at most three entries of a write queue hold returns, and a cross-lane result
always finds a free entry. The head's target SIMD is kept one-hot in a
register, so the pop is a few gates from flops.

The unit owes the sender a credit for each pop and four at reset. In each
cycle with the port open and a credit owed (counting a pop at the coming
edge), ``ld_credit`` is set at the next edge and one credit is paid.

4.5 Crossbar
------------

An XLANE op is issued only when no other is in flight, so the crossbar holds
one op. The crossbar becomes busy at the issue edge and loads the op's SIMD,
wave, pattern and destination one edge later, from a copy held for that
edge, which is several cycles before its first source pass. The source
arrives as four ``xo_`` passes with ``xo_xlane`` high from the op's SIMD.
Each pass is taken into the top's ``xo_`` input register and stored in a
1024-bit buffer at the edge after that. From the cycle after the
fourth pass is stored, the crossbar sends result pass 0, then 1, 2 and 3, one
per cycle, to the ``wb_`` output register of that SIMD with ``wb_xlane``
high, in every cycle in which the SIMD has a write-queue credit. A result
pass wins that SIMD's ``wb_`` over a load return. The op stops being in
flight at the edge that sends pass 3.

4.6 Reducers
------------

Each SIMD has its own reducer. It keeps the SIMD's reductions in flight in a
four-slot table, in acceptance order, each with its wave, scalar and
reduction op, filled at the edge after acceptance and freed at the SRF
write. ``xo_`` passes with ``xo_xlane`` low are taken into the reducer input
register. In the next cycle the pass's eight values are combined into a
partial result register, and in the cycle after that the partial is combined
with the accumulator (or loaded into it, for pass 0). After pass 3 the
accumulator holds the wave result for one cycle, during which the SRF row
{wave, scalar[4:1]} is written with the 64-bit write mask selecting the half
given by scalar[0], the scalar's table slot is freed and the branch unit can
take the value on its bypass.

4.7 Scalar Register File
------------------------

Each SIMD has one ``fakeregfile_128x64`` (1R1W) behind the ``oban_srf``
wrapper. Scalar *n* of wave *w* is half *n*\ [0] of row {*w*, *n*\ [4:1]}. A
read sampled at edge *k* returns data in cycle *k*. A read and a write of one
row at one edge read the old value.

4.8 Branch Unit
---------------

The branch queue holds four branches in acceptance order, each with its
operand register. A branch takes its operand as early as the order rules
allow, so a later reduction to the same scalar can never reach it.

- In the cycle in which the branch is in the op input register, its wait set
  is taken: the table slots of its SIMD's reducer that hold a reduction to its
  wave and scalar and are not freed in that cycle.
- If the wait set is empty, the operand is the reducer's wave result when a
  matching slot is freed in that cycle, and otherwise the SRF row read in that
  cycle. The SRF of the branch's SIMD is read and that SIMD's wave result is
  captured for every branch in the op input register, and the wait set only
  chooses which of them is kept (only the op input register reads the SRF,
  so the read port is never contended). The operand is stored at the push,
  or, for an SRF read, at the edge after it.
- A slot leaves every wait set when it is freed. An entry whose last slot is
  freed in cycle *t* stores the reducer's wave result at edge *t*\ +1.

In each cycle the head of the queue is compared if its operand is stored or
arrives in that cycle (on the reducer bypass, or as SRF read data in the cycle
after the read). The result is registered at the next edge, at which the head
is popped. The compare result register feeds the branch output register at the
following edge, which drives ``br_valid`` and ``br_data``. A readback beat is
sent only in a cycle in which the compare result register is empty.

4.9 Configuration
-----------------

A CONFIG op in the op input register in cycle *k* acts on a top-level
register at edge *k*\ +1, and a read's value enters the readback queue at that
edge. For a partition register the ``cfg_`` output register is loaded at
edge *k*\ +1, the partition acts at edge *k*\ +3, its ``cfg_rdata`` is taken
into the top's input register at edge *k*\ +4 and enters the readback queue
at edge *k*\ +5. The readback queue holds two reads and sends each as three
beats.

A register read returns the value that the register holds in the cycle of
the read. A write takes effect at the edge after the cycle in which it acts,
and a clearing write wins over a count at that edge. OPS counts every
accepted op, of any class, at its accepting edge, so a read of OPS includes
the read itself. STALLS counts cycle *t* at edge *t*\ +1. PASSES and
CONFLICTS count cycle *t* at edge *t*\ +1. A partition raises ``cfg_rvalid``
for reads only.

4.10 Store Path
---------------

A store's data waits in its partition's VRF until the top grants the store.
The top grants a store only when the pass buffer beside the east output
register has room for its four passes. The store path contains the
store-order FIFO, the grant registers, the pass buffer and the east output
register.

The store-order FIFO holds the SIMD numbers of the stores that are accepted
and not yet granted, in acceptance order. It has eight entries, because
op_ready rule 4 allows at most two stores per SIMD. The pass buffer is two
slots of four 264-bit passes (``so_data`` and ``so_mask``). A slot is taken
at a grant and freed at the edge that loads its fourth pass into the east
output register. Slots are taken and served in turn, which keeps the
granted stores in acceptance order.

In each cycle the candidate for a grant is the head of the store-order FIFO
or, with the FIFO empty, a STORE in the op input register. The candidate is
granted when the next slot is free. This is judged from registers only, and
a slot freed at an edge is granted in the cycle after it. A grant takes the
slot, pops the FIFO and sets the ``so_grant`` register of the candidate's
SIMD for one cycle. A STORE in the op input register is pushed into the FIFO
at the next edge unless it is granted at once. At most one store is granted
per cycle. The grant registers are reset with the unit, and no store is
granted during reset.

A SIMD's passes arrive on its ``so_`` register and are written into its
oldest slot that still expects passes, at the slot's next pass position.
Each slot's input is selected one-hot from flops. A pass is written into its
entry even when it goes on to the east output register at once, to keep
``st_ready`` off the write enables. The head slot sends its next pass from
the buffer when that pass has arrived, or else straight from its SIMD's
``so_`` register. The pass is loaded into the east output register when that
register is empty or is being taken by the load-store unit at the coming
edge. ``st_mask`` is expanded from ``so_mask`` before the register, four byte
enables per thread, so ``st_valid``, ``st_data`` and ``st_mask`` all come
straight from flops. The east port stays busy through a store with
``st_ready`` high only because the partition puts a store's passes on
``so_`` at consecutive edges once the first has left (sections 5.4 and 5.5).

The buffer depth follows from the round trip of a slot at full rate. The
next table gives it for a slot granted in cycle *g*.

+-----------------------+-----------------------------------------------------+
| Edge                  | Event                                               |
+=======================+=====================================================+
| *g* + 1               | ``so_grant`` set                                    |
+-----------------------+-----------------------------------------------------+
| *g* + 2               | grant in the partition's grant register, pass 0     |
|                       | read in cycle *g* + 2                               |
+-----------------------+-----------------------------------------------------+
| *g* + 4               | pass 0 in ``so_``                                   |
+-----------------------+-----------------------------------------------------+
| *g* + 5 to *g* + 8    | passes 0 to 3 loaded into the east output register, |
|                       | slot freed at *g* + 8                               |
+-----------------------+-----------------------------------------------------+
| *g* + 13              | pass 0 of the next store in the slot, granted in    |
|                       | cycle *g* + 8                                       |
+-----------------------+-----------------------------------------------------+

The east output register therefore takes a pass at each of the eight edges
*g* + 5 to *g* + 12, four from each slot. Two slots keep the east port busy
while ``st_ready`` is high, and a single slot would leave four idle cycles
after each store.

Every select of the east stage is a few gates from flops. The head slot is
kept one-hot, each slot keeps its SIMD one-hot and a thermometer of the
passes that have arrived, and the next pass to send is a one-hot register.
``so_valid`` enters only the write enables of the entries and the load
enable of the east output register.

4.11 Top-Level Cycle Rules
--------------------------

- Partition outputs other than ``so_`` are taken into top-level input
  registers at the next edge. ``so_`` passes are taken into the pass buffer
  or the east output register. A credit pulse seen in such a register in
  cycle *t* is added to its count at edge *t*\ +1.
- The round-robin pointer resets to SIMD 3, so SIMD 0 is searched first.
- In op_ready rule 1, the op accepted at the coming edge counts against its
  SIMD's queue if it is a VALU, XLANE, STORE, REDUCE or LOAD op.
- A store or an XLANE op accepted at the coming edge always takes
  ``op_ready`` low for the cycle after, and so does a VALU, REDUCE or LOAD op
  that would book past rule 5, 6 or 7. In rule 7 a return sent to ``wb_`` in
  the current cycle is already paid.
- The readback queue sends a beat in each cycle in which it is not empty and
  the compare result register is empty, and pops a read after its beat 2.

5. Partition
============

5.1 Register File Map
---------------------

Pass *p* of register *r* of wave *w* lies in bank (*r* + *p*) mod 4 at row
{*w*, *r*}. A source's four passes sit in four different banks at one row.
Macro *k* of a bank holds bits 64\ *k* + 63 to 64\ *k* (threads 2\ *k* and
2\ *k* + 1 of the pass). A bank read or write takes one cycle: a request
granted in cycle *t* is sampled by the SRAM at edge *t*\ +1 and read data is
taken at edge *t*\ +2. The macros have no write mask, so every write is a
whole row.

5.2 Op Intake and Order
-----------------------

The partition issue register takes ``iss_op`` at every edge. VALU ops go to
the four-entry op queue unless a collector takes them in their first cycle.
STORE, REDUCE, XLANE and LOAD ops go to the store stream (two entries), the
reduction stream (four entries), the cross-lane slot (one entry) and the
LOAD queue (four entries), each served in order from its head. The following
rules keep each wave in order; "older" means accepted earlier.

- A VALU op enters a collector only when it is the oldest VALU op of its
  wave in the partition, no collector holds an op of its wave, and no older
  stream op or LOAD of its wave is present. A STORE or REDUCE stops being
  present when its last pass has been read, an XLANE when its last result
  pass has been written, and a LOAD when its fourth return has been written.
- A stream op starts reading only when no older VALU op of its wave is
  waiting for a collector and no older XLANE or LOAD of its wave is present.
  A STORE also needs a store grant in hand (section 5.5).
- An XLANE op starts reading only when no older op of its wave is present in
  the op queue, a collector, EX1, EX2, the store stream, the reduction
  stream, the cross-lane slot or the LOAD queue, and no LOAD of its wave has
  started.
- The LOAD at the head of the LOAD queue starts when no older op of its wave
  is present, under the same conditions as an XLANE op, and no LOAD of its
  wave has started. Its wave is then *started* until its fourth return is
  written, and the LOAD leaves the queue.

Each entry keeps down-counters of the older ops that it waits for, loaded
when it arrives and decremented as those ops enter a collector or stop being
present. The conditions above hold when the counters are zero. The LOAD queue
never overflows, because the top owes the sender returns of at most four
LOADs per SIMD (section 4.3, rule 7), and a LOAD whose four returns have all
left the top has started (section 5.9).

5.3 Operand Collectors
----------------------

``NUM_COLLECTORS`` collectors (2 by default, 2 or 3 allowed) each hold one
VALU op with 3 sources by 4 passes of 256 bits, plus the four lane-mask bytes
that SEL reads. The COLLECTORS register limits how many are used.

Allocation happens in the cycle in which a collector is empty or sends its
last pass to the lanes, so the collector is filled on the edge that frees
it. The lowest-numbered free collector in use takes the oldest eligible op of
the op queue and the partition issue register, at most one per cycle, and the
op's reads join the bank arbitration in that same cycle.

A source pass is taken in one of three ways, decided in each cycle.

- If a lane write to that register and pass is outstanding in EX2, the value
  is forwarded from EX2 at the next edge.
- If a lane write to it is outstanding elsewhere (in another collector or in
  EX1), the slot waits.
- Otherwise the slot requests its bank.

A lane-mask byte is taken from the compare in EX1 if one to that wave and
pass is there, waits while a compare to it is outstanding in a collector, and
is otherwise read from the lane-mask register. A collector never waits for its
own op's writes.

5.4 Bank Arbiter
----------------

Each bank serves one access per cycle, in this order of priority.

1. Lane write-back from EX2, except in a lane stall.
2. The store stream's read, then the reduction stream's, then the cross-lane
   slot's.
3. The write queue's oldest entry that may be written (section 5.7).
4. Collector reads: oldest op first, then lowest pass, then lowest source.

A collector can get several banks in one cycle.

A store that streams keeps the bank of its next pass. When the store handles
pass *p* < 3 in cycle *t* and the lane write that enters EX2 at edge *t*\ +1
falls in the bank of pass *p*\ +1, cycle *t*\ +1 is a lane stall, unless that
write is pass *p*\ +1 of the store's own source, which is then forwarded. In
a lane stall EX1 and EX2 keep their passes, no collector dispatches and EX2
writes nothing, so the store's read takes the bank. EX2 writes in the next
cycle, into the bank of the pass that the store has just read, so a stall
never follows a stall. A store whose passes are handled in consecutive
cycles therefore puts them on ``so_`` at consecutive edges, which the east
port needs (section 4.10). The stall is a register set a cycle ahead, so
the lanes, the collectors and the arbiter take it a gate or two from a flop.
A store's pass 0 and the other streams keep their priority below lane
write-back.

5.5 Streaming Read
------------------

The store stream, the reduction stream and the cross-lane slot read one
source pass by pass, in pass order, straight into ``so_`` (stores) or
``xo_`` (the other two, with ``xo_xlane`` telling them apart). In each cycle
the head of a started stream handles its current pass as follows.

- Data from the bank: no lane write to the pass is outstanding and the bank
  is granted. The pass reaches the output register two edges later.
- Data forwarded: EX2 holds the lane write to the pass. The pass reaches the
  output register at the next edge.
- A store's lane-mask byte is forwarded from a compare in EX1, or read from
  the lane-mask register when no compare to that wave and pass is
  outstanding. The store waits otherwise.

A stream requests its bank only in a cycle in which it would handle the pass
from the bank.

A store handles its pass 0 only with a grant in hand, and passes 1 to 3
need none. ``so_grant`` is taken into the partition's grant register at
every edge. A count of unused grants (0 to 2) steps up for each grant in
that register and down at the edge after each store's pass 0 is handled. A
grant is in hand in a cycle in which the count is not zero or the grant
register holds a grant. The top grants a SIMD's stores in acceptance order,
which is the order of the store stream. A grant can reach the partition
before its store, which may still wait in the sequencer queue. The register
and the count are reset with the partition. A store that waits for its grant
stays present, so the later VALU ops of its wave wait for it and its source
register keeps its value until it is read.

A pass is only handled when its output register is free at the edge it needs,
and the reduction stream goes before the cross-lane slot for ``xo_``.

A store's writer is the VALU op of its wave that writes its source register
and still has a pass in EX1 or in a collector. Once a store has handled a
pass, its later passes must reach ``so_`` at consecutive edges, so the store
handles a pass only when the writer can keep pace. A forwarded pass needs the
writer's later passes in EX2 at the following edges. A pass read from the
bank needs each later pass written before the cycle in which the store reads
it. The store waits otherwise, which keeps it from starting ahead of a
writer that refused operand reads hold in its collector. The lane-mask bytes
must keep the same pace. While a compare of the store's wave is in a
collector, the store handles a pass only in a cycle in which the compare
sends a pass and can send the rest in the following cycles, because write
queue writes outrank collector reads and could otherwise hold the compare's
next pass. The exact conditions are given in section 5.8. The reduction stream and the cross-lane
slot have no such rule.

5.6 Lanes and Write-Back
------------------------

In each cycle the oldest collector whose next pass has every operand sends it
to EX1. Passes leave a collector in pass order. The 8 lanes compute in EX1
and register the result in EX2. A compare writes its lane-mask byte at the
end of EX1 and does nothing in EX2. Every other op writes its pass from EX2
into bank (*dst* + *p*) mod 4, with first priority except in a lane stall
(section 5.4), and its value is forwarded to collectors and streams in every
cycle in which EX2 holds it.

5.7 Write Queue
---------------

``wb_`` writes are registered and then pushed into a four-entry write queue.
A cross-lane result may be written at once, and a load return once its
wave's LOAD has started. In each cycle the queue writes its oldest entry
that may be written when that entry's bank is free after lane write-back and
the streams, so a load return that waits for its LOAD blocks no other entry.
Each write sends a ``wb_credit`` pulse. A cross-lane result's pass 3 write
ends its XLANE op, and the fourth load return written for a started wave
ends its LOAD.

5.8 Exact Cycle Rules
---------------------

The reference model and the RTL follow these definitions, which settle every
case that the sections above leave open. *t* is the current cycle.

- A lane write to (*w*, *r*, *p*) is *outstanding* if a collector holds a
  non-compare op of wave *w* with destination *r* that has not sent pass *p*,
  or EX1 or EX2 holds pass *p* of such an op. For a collector's own reads its
  own op is left out.
- A compare to (*w*, *p*) is *outstanding* if a collector holds a compare op
  of wave *w* that has not sent pass *p* (own op left out), or EX1 holds
  pass *p* of one. The forwarded mask byte is the compare result computed in
  EX1 in cycle *t*.
- A collector source slot is EMPTY, IN FLIGHT or FULL. An EMPTY slot that is
  forwarded in cycle *t* is FULL at *t*\ +1. An EMPTY slot granted a bank in
  cycle *t* is IN FLIGHT at *t*\ +1 and FULL at *t*\ +2. A refused request is
  made again in the next cycle. Sources that the opcode does not use are
  FULL from allocation. A SEL mask byte goes from EMPTY to FULL at *t*\ +1
  when it is forwarded or read from the lane-mask register in cycle *t*.
- A collector's next pass is ready in cycle *t* when all its slots for that
  pass are FULL. Collectors are ranked by allocation order.
- An op allocated in cycle *t* is the youngest collector op for arbitration
  in cycle *t*, and its slot rules apply from cycle *t*.
- The collectors in use are those numbered below the effective COLLECTORS
  value. A collector is free in cycle *t* when it is empty or sends its pass 3
  in cycle *t*.
- A stream pass handled in cycle *t* from the bank loads the output register
  at *t*\ +2, and one that is forwarded loads it at *t*\ +1. A forwarded
  pass is not handled in a cycle that follows a bank-path pass of the same
  output register. For ``xo_``, the reduction stream is decided first, and
  the cross-lane slot may not take an output edge that the reduction stream
  has taken.
- A stream op in the partition issue register is its stream's head in that
  cycle when its stream is empty, and can handle pass 0 then.
- In cycle *t* a store at pass *p* < 3 forwards its pass only outside a lane
  stall, with the writer's pass *p* + 1 in EX1 and, for *p* < 2, the
  writer's collector dispatching pass *p* + 2 in cycle *t*. For *p* = 0 that
  collector must also hold the oldest op of all collectors, with each
  operand slot of pass 3 FULL or IN FLIGHT. It reads its pass from the bank
  only when the writer's pass *p* + 1 is not in EX1, no writer pass is in
  EX1 during a lane stall, and no writer is in a collector. The one
  exception is *p* = 0 with the writer's pass 2 in EX1 and its pass 3
  dispatched in cycle *t*. Pass 3 has no condition.
- In cycle *t* a store at pass *p* < 3 also handles its pass only when the
  lane-mask bytes of its later passes can follow at consecutive edges. That
  holds when no collector holds a compare op of the store's wave, or when
  that collector dispatches in cycle *t* and either sends its pass 3, or
  holds the oldest op of all collectors with every operand slot FULL or IN
  FLIGHT while the lane write in EX1, if there is one, is not in the bank of
  the store's pass *p* + 1 or is to the store's own source register.
- A STORE or REDUCE stops being present at the edge after its pass 3 is
  handled. An XLANE stops being present at the edge at which its pass 3
  result is written.
- A grant set in the partition's grant register at edge *t* is in hand from
  cycle *t*. A store whose pass 0 is handled in cycle *t* uses one grant,
  counted at edge *t*\ +1.
- The lane write that enters EX2 at edge *t*\ +1 is the one in EX1 in cycle
  *t*. In a lane stall the lane writes in EX1 and EX2 stay outstanding, EX2
  keeps forwarding, and a compare in EX1 writes its lane-mask byte again at
  the end of the stall cycle. A collector that would send its pass 3 in a
  stall cycle is not free in that cycle.
- The order counters of an arriving op count the qualifying ops that will
  still be present after the edge at which it arrives in its queue, so an op
  that leaves in the same cycle is not counted. An XLANE's condition on
  collectors, EX1 and EX2 is checked in each cycle instead of counted.
- ``iss_credit`` is set at the edge after each VALU allocation, and
  ``wb_credit`` at the edge after each write-queue write.
- A LOAD enters the LOAD queue at the edge after it arrives and can start
  from the next cycle. A LOAD that starts in cycle *t* leaves the queue and
  marks its wave started at edge *t*\ +1, so its returns may be written from
  cycle *t*\ +1. A LOAD stops being present at the edge at which its fourth
  return is written. Returns are counted per wave, in any pass order.
- The PASSES counter counts each pass sent to EX1. The CONFLICTS counter
  counts each cycle in which at least one collector request is refused.

5.9 Load Order and Deadlock Freedom
-----------------------------------

A load return carries no order of its own, so each vector load has a LOAD op
on the decoded-op link that fixes its place among the ops of its wave. The
sender returns loads in LOAD order across the whole unit (OBAN-CU Interface
and Register Manual, section 3.1), and the sequencer issues XLANE ops in
acceptance order. With these rules the unit cannot deadlock, for the
following reason. Take the oldest op that has not finished.

- Every op older than it has finished, so it is not held by the order
  rules of section 5.2.
- If it is an XLANE op, every older XLANE op has left the crossbar, so the
  crossbar takes it. Its results need a write-queue entry, and at most three
  entries hold load returns (section 4.4). A cross-lane result is always
  writable, so each pass is written and frees its entry for the next.
- If it is a LOAD, it has started. Every older LOAD has finished, so its
  returns are the first that the sender owes, no return of a younger LOAD
  stands ahead of them in the load-return buffer or in the write queue, and
  each is written once a bank is free.
- A VALU, STORE or REDUCE op needs only collectors, banks, the lanes and
  the ``so_`` and ``xo_`` registers, which serve the oldest op first or
  drain on their own. A STORE also needs its grant. The top grants stores in
  acceptance order, and a slot of the pass buffer is held only by a store
  older than every store not yet granted. When the oldest op is a store,
  every older store has therefore left east, both slots are free, and the
  store is granted.

So the oldest op always finishes, and by induction every op does. Without
LOAD order at the sender, returns of a younger LOAD that waits for an XLANE
could fill the load-return buffer while the XLANE waits for the crossbar, and
the crossbar waits for another XLANE whose wave waits for an older LOAD.
Without the spare credit, three waiting returns and a fourth in the buffer
would keep a cross-lane result of their SIMD out of the write queue. The
same counting shows that a LOAD whose four returns have all left the top has
started: before it starts, its returns can fill at most three entries.

This assumes that ``st_ready`` returns high and that the sender keeps its
rules. In the reference model, 450 random programs of VALU, STORE, REDUCE,
BRANCH, XLANE and LOAD ops with random sender gaps and ``st_ready`` patterns
all drained. The script that made them is not kept in the repository, and
the ``loads``, ``mixed`` and ``reset`` runs carry the same mix.

6. Sustained Rate
=================

The reference model measures the sustained rate with two collectors on
three-source mixes from eight waves per SIMD, with sources and destinations
drawn at random over each wave's 32 registers. The figures below come from
``python3 model/rate.py --collectors 2 --cycles 20000 --seeds 1 2 3 4 5``,
with the ops offered to the SIMDs in turn, and from the same command with
``--simd-order random``, which draws the SIMD of each op at random.

+--------------------------+--------------+--------------+--------------+
| Offer order              | Mean         | Minimum      | Maximum      |
+==========================+==============+==============+==============+
| SIMDs in turn            | 27.15        | 27.09        | 27.20        |
+--------------------------+--------------+--------------+--------------+
| SIMD drawn at random     | 14.46        | 14.38        | 14.57        |
+--------------------------+--------------+--------------+--------------+

Both are lane ops per cycle, against the required 24 and the peak of 32. The
order drawn at random misses the requirement. In both orders the whole loss
is at the west port, where lane booking (section 4.3, rule 6) holds
``op_ready`` low in 15% of the cycles with the SIMDs in turn and in 55% with
the SIMD drawn at random. A VALU op accepted less than four edges after
another of its SIMD, or two edges after one of its own wave, books that
SIMD's lanes past the point at which a store reading its result would miss
the store bound, and a registered ``op_ready`` must then hold back every
class of op. With the SIMDs in turn this happens only for two ops of one
wave, one op in eight. Without lane booking the same commands gave 31.70
and 27.02, which did not hold the store bound under a backlog. The mix has
no stores, so the lane stall of section 5.4 never acts in it, and the same
commands give the same figures with it.

7. Floorplan and Power
======================

7.1 Memories
------------

All macros come from the ASAP7 platform, each with a Liberty view at one
typical condition only, so sign-off derates them by 10% and every figure
that rests on them is an estimate.

+--------------------+----------------+-------+---------------+---------+
| Macro              | Use            | Count | Size (um)     | Access  |
+====================+================+=======+===============+=========+
| fakeram_256x64     | VRF            | 64    | 16.72 x 42.00 | 218 ps  |
+--------------------+----------------+-------+---------------+---------+
| fakeregfile_128x64 | SRF            | 4     | 8.36 x 33.60  | 218 ps  |
+--------------------+----------------+-------+---------------+---------+

The platform's model of the register file has the wrong ports, so the project
uses its own.

7.2 Partition
-------------

A partition is about 240 um wide and is cut into four lane slices of two
lanes each. Slice *k* holds macro *k* of every bank, that slice's part of the
collectors, lanes 2\ *k* and 2\ *k* + 1 and the write-back. The macros of a
slice stand in two columns, banks 0 and 1 on the west with their pins facing
east, banks 2 and 3 on the east with their pins facing west, so that the pin
edges face a channel of about 25 um. Banks 0 and 2 stand at the south edge
and banks 1 and 3 at the north edge, flipped (R180 and MX) so that their
address and clock pins face the middle. The strip between the two rows of
macros is open from one slice to the next, and it holds the collectors, the
lanes, control, the arbiter and the scoreboard. The channels keep the
buffers of the macro pins. Every port is on M5 on the north edge, above the
channels only, each bus above its own slice's channel. Signals route on M1
to M5, and the supply pins are M5 straps.

7.3 Top Level
-------------

The die is one column of the four partitions, 263.748 um wide and
682.020 um tall. From north to south it holds
``u_simd0``, ``u_simd1``, ``u_simd2`` and ``u_simd3``. The two northern
partitions are mirrored (MX), so that every port edge faces the middle
channel. Every gap between partitions, and between a partition and the die
edge, is at most 12 um. The width is that of a partition (240.084 um) with
the west channel (11.664 um) and the east channel (12.0 um). The height is
four partitions of 156.600 um, three channels of 11.880 um between them and
9.990 um at each of the north and south edges. The top's logic lives in
these channels.

+-----------------------------+--------+--------------------------------------+
| Channel                     | Width  | Contents                             |
+=============================+========+======================================+
| West, full height           | 12 um  | west ports, op input, sequencer,     |
|                             |        | load return, configuration, branch   |
|                             |        | compare, branch output, the four SRF |
|                             |        | macros                               |
+-----------------------------+--------+--------------------------------------+
| North pair (u_simd0,        | 12 um  | reducers of SIMD 0 and 1, write-back |
| u_simd1)                    |        | mux of SIMD 0                        |
+-----------------------------+--------+--------------------------------------+
| Middle (u_simd1, u_simd2)   | 12 um  | crossbar, write-back muxes of SIMD 1 |
|                             |        | and 2                                |
+-----------------------------+--------+--------------------------------------+
| South pair (u_simd2,        | 12 um  | reducers of SIMD 2 and 3, write-back |
| u_simd3)                    |        | mux of SIMD 3                        |
+-----------------------------+--------+--------------------------------------+
| East, full height           | 12 um  | store order, store grants, pass      |
|                             |        | buffer, east output register, east   |
|                             |        | ports                                |
+-----------------------------+--------+--------------------------------------+
| North edge                  | 10 um  | repeaters and wiring                 |
+-----------------------------+--------+--------------------------------------+
| South edge                  | 10 um  | repeaters and wiring                 |
+-----------------------------+--------+--------------------------------------+

The middle channel holds 2,372 um2 of rows, and the crossbar, the four
reducers and the branch compare need 4,836 um2 of cells (design review W5),
so each reducer stands in the pair channel of its SIMD. The reducers of
SIMD 1 and SIMD 2 take ``xo_`` across their own partition on M6 and M7.
Each write-back mux stands at its partition's port edge, so those of SIMD 0
and SIMD 3 are in the pair channels. The branch compare reads the SRF and
drives the west branch port, so it stands in the west channel. The store
path is one unit in the east channel. Each partition's ``so_`` bus reaches
the pass buffer there, those of SIMD 0 and SIMD 3 across their own partition
on M6 and M7, and each ``so_grant`` runs back to its partition's port edge.

The top routes signals on M1 to M7 and crosses the partitions on M6 and M7.
M8 and M9 carry only power. The top's grid (M6 to M9) feeds the partitions'
M5 pins and is fed at the chip's bumps on M9, each rail's pads on its own
50 um grid, the two rails offset by 25 um, each pad a source over its 16 um
footprint. The 3% static drop per rail is split as 0.5% inside a partition
and 2.5% at the top.

The top's clock tree runs from ``clk`` along the west and middle channels to
the four partition clock pins at the middle of each port edge and is balanced
to the partitions' insertion delay. SRAM clock pins are taken off the macro
tree and hung on the register tree.

The flow builds the upper tree itself (``flow/oban_cu/cts.tcl``): a root
buffer at ``clk``; a tap at the centre of each 80 um channel segment of free
registers, of each cluster of clock gates and beside each partition clock
pin; and a buffer chain along the channels from the root to each tap, one
buffer every 100 um at most. The tree builder builds only the trees below
the taps and the clock gates. Each branch (a tap of free registers, a clock
gate, or a partition counted at its clock pin plus its insertion delay) is
then brought to the latest one by a chain of buffers ahead of its tap, gate
or clock pin (``flow/oban_cu/balance.tcl``).

8. Port Budgets
===============

Every partition port is registered inside the partition, and the top drives
or samples it from its own register. A top-level path between channel logic
and a partition is therefore register to register, with only wire,
repeaters and at most a small mux. The period is split evenly, so each side
of a partition port gets 625 ps, the partition's SDC sets 625 ps of external
delay on every input and output, and the top's paths into and out of the
partitions are timed by the partitions' Liberty views. The store grant
follows the same rule. ``so_grant`` comes from the grant register in the
top's store path and enters the partition's grant register, and the
partition's ``so_`` register feeds the pass buffer and the east output
register.
