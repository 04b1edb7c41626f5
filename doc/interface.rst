.. ==========================================================================
.. interface.rst : OBAN-CU ports, op format and registers
.. ==========================================================================

=====================================
OBAN-CU Interface and Register Manual
=====================================

1. Overview
===========

OBAN-CU is the vector datapath of one GPU compute unit. It takes decoded ops
and vector load returns on its west edge, sends store and export data on its
east edge, and returns branch outcomes and register readback on the west
edge. It runs in one clock domain (``clk``, 1.25 ns) with one synchronous
reset (``rst_n``). Every port is registered inside the unit.

The top level ``oban_cu`` holds four identical SIMD partitions ``oban_simd``
(instances ``u_simd0`` to ``u_simd3``). Section 8 gives the partition's own
ports, which are internal to ``oban_cu`` but form the hardened block's
boundary.

Edges are numbered from the edge at which a transfer happens. Cycle *k* is
the clock period that starts at edge *k*. A register "at edge *k*" holds its
new value during cycle *k*.

2. Top-Level Ports
==================

The top-level ports are listed in the following table. Budgets are the
external delay at the slow corner, counted from the mean clock arrival at the
unit's port registers.

+----------------+-------+-----+-------+------------------------------------------+
| Port           | Width | Dir | Edge  | Function                                 |
+================+=======+=====+=======+==========================================+
| clk            | 1     | in  | west  | Core clock, 1.25 ns (scan shift 10 ns)   |
+----------------+-------+-----+-------+------------------------------------------+
| rst_n          | 1     | in  | west  | Synchronous reset, active low, 500 ps    |
+----------------+-------+-----+-------+------------------------------------------+
| scan_en        | 1     | in  | west  | Scan shift enable                        |
+----------------+-------+-----+-------+------------------------------------------+
| test_mode      | 1     | in  | west  | Test mode, forces clock gates open       |
+----------------+-------+-----+-------+------------------------------------------+
| scan_in        | 16    | in  | west  | Scan chain inputs                        |
+----------------+-------+-----+-------+------------------------------------------+
| scan_out       | 16    | out | west  | Scan chain outputs                       |
+----------------+-------+-----+-------+------------------------------------------+
| op_valid       | 1     | in  | west  | Decoded op valid, 500 ps                 |
+----------------+-------+-----+-------+------------------------------------------+
| op_data        | 96    | in  | west  | Decoded op (section 4), 500 ps           |
+----------------+-------+-----+-------+------------------------------------------+
| op_ready       | 1     | out | west  | Op accepted at the next edge, 500 ps     |
+----------------+-------+-----+-------+------------------------------------------+
| ld_valid       | 1     | in  | west  | Load return valid, 625 ps                |
+----------------+-------+-----+-------+------------------------------------------+
| ld_data        | 256   | in  | west  | One pass of load data, 625 ps            |
+----------------+-------+-----+-------+------------------------------------------+
| ld_tag         | 12    | in  | west  | {SIMD, wave, register, pass}, 625 ps     |
+----------------+-------+-----+-------+------------------------------------------+
| ld_credit      | 1     | out | west  | One load-buffer entry freed, 625 ps      |
+----------------+-------+-----+-------+------------------------------------------+
| br_valid       | 1     | out | west  | Branch outcome or readback beat, 500 ps  |
+----------------+-------+-----+-------+------------------------------------------+
| br_data        | 16    | out | west  | Outcome or readback (section 6), 500 ps  |
+----------------+-------+-----+-------+------------------------------------------+
| st_valid       | 1     | out | east  | Store pass valid, 560 ps                 |
+----------------+-------+-----+-------+------------------------------------------+
| st_data        | 256   | out | east  | One pass of store data, 560 ps           |
+----------------+-------+-----+-------+------------------------------------------+
| st_mask        | 32    | out | east  | Byte enables of the pass, 560 ps         |
+----------------+-------+-----+-------+------------------------------------------+
| st_ready       | 1     | in  | east  | Load-store unit takes the pass, 560 ps   |
+----------------+-------+-----+-------+------------------------------------------+

3. Transfers and Reset
======================

3.1 Transfers
-------------

A transfer happens only at an edge at which the port's valid, its ready (for
``op_`` and ``st_``) and ``rst_n`` are all high. The load-return port has no
ready: the sender holds one credit for each of the four load-buffer entries,
spends one for each ``ld_valid`` cycle and gets one back for each cycle in
which ``ld_credit`` is high, and may spend it in that cycle. ``op_ready`` is a register output and never
depends on ``op_valid`` or ``op_data`` of the same cycle.

Every vector load has a LOAD op on the decoded-op link (section 4.2) and
exactly four returns, one for each pass of the LOAD's register, in any pass
order. The load sender must keep the following rules.

- A LOAD's first return is transferred at an edge after the edge that
  accepted the LOAD.
- Returns come in LOAD order across the whole unit: all four returns of a
  LOAD are transferred before any return of a LOAD accepted after it.
- Each return's tag names the SIMD, wave and register of its LOAD.

Data is laid out by thread. Pass *p* of a wave carries threads 8*p* to
8*p*\ +7, and thread 8*p*\ +*j* occupies bits 32*j*\ +31 to 32*j* of
``ld_data`` and ``st_data``. ``st_mask`` bits 4*j*\ +3 to 4*j* are the byte
enables of thread *j* of the pass, all four equal to that thread's lane-mask
bit. ``st_data``, ``st_mask`` and ``br_data`` are undefined in cycles in which
their valid is low.

3.2 Reset
---------

``rst_n`` is registered at the port (reset stage 1) and passes through two
more register stages. Stage 3 resets the top-level units, and stage 2 drives
the partitions' ``rst_n``, which each partition registers again, so every
unit leaves reset at the same edge. The port is *closed* in every cycle in
which ``rst_n`` is low or any of the three reset stages holds a low value.

The following rules apply to a reset.

- From the first edge at which ``rst_n`` is sampled low until the cycle after
  the last reset stage has left reset, ``op_ready``, ``ld_credit``,
  ``st_valid`` and ``br_valid`` are low.
- ``ld_valid`` is ignored while the port is closed. While ``rst_n`` is low
  the load sender clears its credit count.
- The load sender must discard every return of a load that was requested
  before the reset, including returns still in the memory system, and
  return after the reset only loads requested after it. A stale return would
  otherwise be written over a register that the new program has written.
- A store cut by a reset is not completed. While ``rst_n`` is low the
  load-store unit drops a partly received store.
- After reset the unit returns all four load credits, one a cycle, starting
  in the cycle after the first cycle in which the port is open (cycle
  *r*\ +3).
- The VRF and SRF macro contents survive a reset. Every other register,
  queue, scoreboard, counter and credit returns to its reset value, and every
  op, load return and store in flight is lost. The lane mask of every wave
  resets to all ones.

With ``rst_n`` sampled high at edge *r* and after, reset stage 3 is high
from edge *r*\ +2, ``op_ready`` is first high in cycle *r*\ +3, the first
op can be accepted at edge *r*\ +4, and the first of the four load credits
is returned in cycle *r*\ +3.

4. Op Format
============

Each op is 96 bits. Bits 95 to 87 are common to every class, and the
following fields depend on the class. Unused bits are ignored.

+----------+---------+-------------------------------------------------------+
| Bits     | Field   | Meaning                                               |
+==========+=========+=======================================================+
| 95:92    | class   | 0 NOP, 1 VALU, 2 STORE, 3 REDUCE, 4 XLANE, 5 BRANCH,  |
|          |         | 6 LOAD, 15 CONFIG; 7 to 14 are reserved and act as    |
|          |         | NOP                                                   |
+----------+---------+-------------------------------------------------------+
| 91:90    | simd    | Target partition                                      |
+----------+---------+-------------------------------------------------------+
| 89:87    | wave    | Wave within the partition                             |
+----------+---------+-------------------------------------------------------+

The class fields are given in the next table.

+---------+-------------------------------------------------------------------+
| Class   | Fields                                                            |
+=========+===================================================================+
| VALU    | opcode 86:82, dst 81:77, src0 76:72, src1 71:67, src2 66:62       |
+---------+-------------------------------------------------------------------+
| STORE   | src0 76:72                                                        |
+---------+-------------------------------------------------------------------+
| REDUCE  | rop 86:82, scalar 81:77, src0 76:72                               |
+---------+-------------------------------------------------------------------+
| XLANE   | pattern 86:82, dst 81:77, src0 76:72, select 61:54                |
+---------+-------------------------------------------------------------------+
| BRANCH  | scalar 86:82, cond 81:79, tag 78:70, immediate 31:0               |
+---------+-------------------------------------------------------------------+
| LOAD    | dst 81:77                                                         |
+---------+-------------------------------------------------------------------+
| CONFIG  | write 86, top 85, address 84:83, data 31:0                        |
+---------+-------------------------------------------------------------------+

4.1 VALU Opcodes
----------------

VALU ops work on every thread of the wave, 32 bits each, with *a*, *b* and
*c* the values of ``src0``, ``src1`` and ``src2``. Shift amounts use bits 4
to 0 of *b*. Signed ops read two's complement values. A VALU op writes all 32
threads of ``dst``, whatever the lane mask, because the VRF macros have no
write mask. Compare ops write the lane mask of the wave instead of a VGPR. An
op reads only the sources that its opcode uses.

+------+---------+---------+----------------------------------------------+
| Code | Name    | Sources | Result                                       |
+======+=========+=========+==============================================+
| 0    | MOV     | 1       | a                                            |
+------+---------+---------+----------------------------------------------+
| 1    | ADD     | 2       | a + b                                        |
+------+---------+---------+----------------------------------------------+
| 2    | SUB     | 2       | a - b                                        |
+------+---------+---------+----------------------------------------------+
| 3    | ADD3    | 3       | a + b + c                                    |
+------+---------+---------+----------------------------------------------+
| 4    | AND     | 2       | a & b                                        |
+------+---------+---------+----------------------------------------------+
| 5    | OR      | 2       | a | b                                        |
+------+---------+---------+----------------------------------------------+
| 6    | XOR     | 2       | a ^ b                                        |
+------+---------+---------+----------------------------------------------+
| 7    | ANDOR   | 3       | (a & b) | c                                  |
+------+---------+---------+----------------------------------------------+
| 8    | SHL     | 2       | a << b                                       |
+------+---------+---------+----------------------------------------------+
| 9    | SHR     | 2       | a >> b, logical                              |
+------+---------+---------+----------------------------------------------+
| 10   | SRA     | 2       | a >> b, arithmetic                           |
+------+---------+---------+----------------------------------------------+
| 11   | SHLADD  | 3       | (a << b) + c                                 |
+------+---------+---------+----------------------------------------------+
| 12   | MIN     | 2       | signed minimum of a, b                       |
+------+---------+---------+----------------------------------------------+
| 13   | MAX     | 2       | signed maximum of a, b                       |
+------+---------+---------+----------------------------------------------+
| 14   | MINU    | 2       | unsigned minimum of a, b                     |
+------+---------+---------+----------------------------------------------+
| 15   | MAXU    | 2       | unsigned maximum of a, b                     |
+------+---------+---------+----------------------------------------------+
| 16   | MIN3    | 3       | signed minimum of a, b, c                    |
+------+---------+---------+----------------------------------------------+
| 17   | MAX3    | 3       | signed maximum of a, b, c                    |
+------+---------+---------+----------------------------------------------+
| 18   | MED3    | 3       | signed median of a, b, c                     |
+------+---------+---------+----------------------------------------------+
| 19   | SEL     | 2       | a where the thread's lane-mask bit is 1,     |
|      |         |         | else b                                       |
+------+---------+---------+----------------------------------------------+
| 20   | CMPEQ   | 2       | mask bit = (a == b)                          |
+------+---------+---------+----------------------------------------------+
| 21   | CMPNE   | 2       | mask bit = (a != b)                          |
+------+---------+---------+----------------------------------------------+
| 22   | CMPLT   | 2       | mask bit = (a < b), signed                   |
+------+---------+---------+----------------------------------------------+
| 23   | CMPLE   | 2       | mask bit = (a <= b), signed                  |
+------+---------+---------+----------------------------------------------+
| 24   | CMPGT   | 2       | mask bit = (a > b), signed                   |
+------+---------+---------+----------------------------------------------+
| 25   | CMPGE   | 2       | mask bit = (a >= b), signed                  |
+------+---------+---------+----------------------------------------------+
| 26   | CMPLTU  | 2       | mask bit = (a < b), unsigned                 |
+------+---------+---------+----------------------------------------------+
| 27   | CMPGEU  | 2       | mask bit = (a >= b), unsigned                |
+------+---------+---------+----------------------------------------------+
| 28-31| (MOV)   | 1       | reserved, executes as MOV                    |
+------+---------+---------+----------------------------------------------+

4.2 Other Classes
-----------------

STORE sends the four passes of ``src0`` east, with byte enables from the
wave's lane mask (section 3.1).

REDUCE combines all 32 threads of ``src0`` (the lane mask is not applied) and
writes the 32-bit result to scalar ``scalar`` of the wave in the SRF. The
reduction ops (``rop``) are 0 ADD (modulo 2\ :sup:`32`), 1 MIN (signed),
2 MAX (signed), 3 AND and 4 OR. Codes 5 to 31 are reserved and act as ADD.

XLANE permutes the 32 threads of ``src0`` and writes the result to ``dst``.
With *t* the destination thread, *s* the source thread and *d* the distance
16, 8, 4, 2 or 1, the patterns are given in the next table.

+----------+--------------+-------------------------------------------------+
| Pattern  | Name         | Source thread s of destination thread t         |
+==========+==============+=================================================+
| 0        | QUAD         | (t & ~3) | select[2(t&3)+1 : 2(t&3)]            |
+----------+--------------+-------------------------------------------------+
| 1 to 5   | SWAP d       | t ^ d, with d = 16, 8, 4, 2, 1                  |
+----------+--------------+-------------------------------------------------+
| 6 to 10  | REVERSE d    | t ^ (2d - 1), with d = 16, 8, 4, 2, 1           |
+----------+--------------+-------------------------------------------------+
| 11 to 15 | BROADCAST d  | (t & ~(2d - 1)) | (d - 1) where t & d, else t,  |
|          |              | with d = 16, 8, 4, 2, 1                         |
+----------+--------------+-------------------------------------------------+
| 16 to 31 | (copy)       | t (reserved, copies the source)                 |
+----------+--------------+-------------------------------------------------+

BRANCH compares scalar ``scalar`` of the wave, as value *a*, with the 32-bit
``immediate`` as *b*, and returns the outcome on the branch link. The
conditions (``cond``) are 0 EQ, 1 NE, 2 LT (signed), 3 GE (signed), 4 LTU,
5 GEU, 6 ALWAYS and 7 NEVER. ALWAYS and NEVER still wait for the scalar.

LOAD writes the four passes of its load returns to ``dst`` of the wave. It
takes effect in op order: every earlier op of the wave reads and writes the
register before the returns are written, and every later op of the wave
waits until all four are written. A LOAD is accepted only while the unit
awaits returns of at most three other LOADs of its SIMD (OBAN-CU
Specification, section 4.3).

CONFIG writes or reads one configuration register (section 7). With
``top`` = 1 it addresses the top-level registers, else the registers of
partition ``simd``.

5. Ordering and Shared Resources
================================

5.1 Order Guarantees
--------------------

Ops are accepted in order on the west port. The unit gives the following
guarantees.

- The ops of one wave, LOADs included, take effect in acceptance order with
  respect to every VGPR, the lane mask and the wave's scalars. Every read
  sees the last earlier write by an op of the same wave, and no later op's
  write.
- Stores leave east in acceptance order, across all partitions and waves,
  each as four passes in pass order, back to back at every edge at which
  ``st_ready`` is high, never interleaved with another store.
- Branch outcomes and readback leave in acceptance order among branches and
  among configuration reads respectively. A branch outcome always wins the
  branch link over a readback beat in the same cycle.
- Ops of different waves, and ops of different partitions, complete in any
  order, except stores.

5.2 Requests That Meet
----------------------

The outcome is defined as follows wherever two requests can meet on one
register or resource.

+-------------------------------+----------------------------------------------+
| Requests                      | Outcome                                      |
+===============================+==============================================+
| VGPR written by a load return | The LOAD's place in the op order decides     |
| and read or written by another| (section 5.1). The returns of a LOAD are     |
| op of the wave                | written only once every earlier op of the    |
|                               | wave has finished, and later ops of the wave |
|                               | start only once all four are written.        |
+-------------------------------+----------------------------------------------+
| Load return and an op of      | The order is free. A load return waits for   |
| another wave in one bank      | lane write-back and stream reads of its      |
|                               | bank.                                        |
+-------------------------------+----------------------------------------------+
| Load return and cross-lane    | A cross-lane result pass wins ``wb_``. A     |
| result into one SIMD          | load return is sent to ``wb_`` only while    |
|                               | its SIMD has two free write-queue entries,   |
|                               | and the write queue writes its oldest entry  |
|                               | that may be written, so a cross-lane result  |
|                               | passes load returns that wait for their      |
|                               | LOAD.                                        |
+-------------------------------+----------------------------------------------+
| Store or reduction reading a  | The read waits for the write (section 5.1),  |
| register that an earlier op   | taking the value from the forwarding path    |
| of its wave writes            | when the write is a lane result.             |
+-------------------------------+----------------------------------------------+
| SRF scalar written by a       | Reductions of one SIMD write the SRF in      |
| reduction and read by a       | acceptance order. A branch waits for every   |
| branch                        | earlier reduction of its SIMD to the same    |
|                               | wave and scalar and reads the last one.      |
+-------------------------------+----------------------------------------------+
| SRF written by a reducer and  | Not possible: configuration has no access to |
| by configuration              | the SRF.                                     |
+-------------------------------+----------------------------------------------+
| Lane mask written by a        | The compare goes first for earlier stores    |
| compare and read by a store   | and selects of the wave, later for later     |
| or select                     | ones (section 5.1); the mask is forwarded.   |
+-------------------------------+----------------------------------------------+
| Crossbar                      | One XLANE op at a time in the whole unit,    |
|                               | taken in acceptance order. A later XLANE     |
|                               | waits in its SIMD's sequencer queue.         |
+-------------------------------+----------------------------------------------+
| East store port               | Shared by all partitions in acceptance       |
|                               | order through the store-order FIFO. A store  |
|                               | is read from its partition's VRF only once   |
|                               | the top grants it room in the pass buffer.   |
+-------------------------------+----------------------------------------------+
| Branch link                   | A branch outcome wins over a readback beat.  |
|                               | A readback waits, a branch never does.       |
+-------------------------------+----------------------------------------------+
| Configuration write with ops  | Ops already accepted are not affected, with  |
| in flight                     | one exception: a write to COLLECTORS changes |
|                               | the number of collectors used from the next  |
|                               | collector allocation on.                     |
+-------------------------------+----------------------------------------------+

6. Branch Link
==============

The branch link carries branch outcomes and readback beats. ``br_valid`` is
high for one cycle per beat. The formats follow.

+-----------+----------------------------------------------------------------+
| Beat      | br_data                                                        |
+===========+================================================================+
| Outcome   | {0, taken, simd[1:0], wave[2:0], tag[8:0]}                     |
+-----------+----------------------------------------------------------------+
| Readback  | {1, beat[1:0], 0, payload[11:0]}                               |
+-----------+----------------------------------------------------------------+

A configuration read returns three readback beats in order, beat 0 with
register bits 11 to 0, beat 1 with bits 23 to 12 and beat 2 with bits 31 to
24 in payload bits 7 to 0 (payload bits 11 to 8 are zero). Branch outcomes
may fall between the beats of one read.

7. Configuration Registers
==========================

Configuration packets are CONFIG ops on the decoded-op link. A write takes
effect within five edges of its acceptance. A read returns its three
readback beats in order. While a read is in flight (from its acceptance until
its value enters the readback queue) ``op_ready`` is low. The top-level
registers are listed in the next table. Reads of unlisted addresses return
zero and writes to them are ignored.

+---------+-------------+------+-------------+--------------------------------+
| Address | Name        | Type | Reset       | Function                       |
+=========+=============+======+=============+================================+
| 0       | ID          | RO   | 0x4F42_4E01 | Unit identifier                |
+---------+-------------+------+-------------+--------------------------------+
| 1       | OPS         | RC   | 0           | Ops accepted on the west port  |
+---------+-------------+------+-------------+--------------------------------+
| 2       | STALLS      | RC   | 0           | Cycles with op_valid high and  |
|         |             |      |             | op_ready low, port open        |
+---------+-------------+------+-------------+--------------------------------+

Each partition has the registers below. Counters wrap at 2\ :sup:`32`. RC
registers count up and are cleared by any write, and a clearing write wins
over a count in the same cycle.

+---------+-------------+------+-------------+--------------------------------+
| Address | Name        | Type | Reset       | Function                       |
+=========+=============+======+=============+================================+
| 0       | COLLECTORS  | RW   | NUM_COLL.   | Bits 1:0, collectors in use,   |
|         |             |      |             | taken as 1 below 1 and as      |
|         |             |      |             | NUM_COLLECTORS above it        |
+---------+-------------+------+-------------+--------------------------------+
| 1       | PASSES      | RC   | 0           | VALU passes sent to the lanes  |
|         |             |      |             | (8 lane ops each)              |
+---------+-------------+------+-------------+--------------------------------+
| 2       | CONFLICTS   | RC   | 0           | Cycles in which the bank       |
|         |             |      |             | arbiter refused a collector    |
|         |             |      |             | read                           |
+---------+-------------+------+-------------+--------------------------------+

8. Partition Ports
==================

The partition ``oban_simd`` has the ports below. Every port is registered
inside the partition, and the top drives and samples them from its own
registers, so each path between the two is register to register.

+-------------+-------+-----+-------------------------------------------------+
| Port        | Width | Dir | Function                                        |
+=============+=======+=====+=================================================+
| clk, rst_n  | 1     | in  | Clock and reset (from the top's reset stage 2)  |
+-------------+-------+-----+-------------------------------------------------+
| scan_en,    | 1     | in  | Scan enable and test mode                       |
| test_mode   |       |     |                                                 |
+-------------+-------+-----+-------------------------------------------------+
| scan_in,    | 16    | i/o | Scan chains                                     |
| scan_out    |       |     |                                                 |
+-------------+-------+-----+-------------------------------------------------+
| iss_valid   | 1     | in  | Op issue                                        |
+-------------+-------+-----+-------------------------------------------------+
| iss_op      | 30    | in  | {kind[1:0], wave[2:0], opcode[4:0], dst[4:0],   |
|             |       |     | src0[4:0], src1[4:0], src2[4:0]}; kind 0 VALU,  |
|             |       |     | 1 STORE (opcode 0) or LOAD (opcode 1),          |
|             |       |     | 2 REDUCE, 3 XLANE                               |
+-------------+-------+-----+-------------------------------------------------+
| iss_credit  | 1     | out | One op-queue entry freed                        |
+-------------+-------+-----+-------------------------------------------------+
| wb_valid    | 1     | in  | Write into the write queue                      |
+-------------+-------+-----+-------------------------------------------------+
| wb_xlane    | 1     | in  | The write is a cross-lane result                |
+-------------+-------+-----+-------------------------------------------------+
| wb_wave,    | 3, 5, | in  | Target wave, register and pass                  |
| wb_reg,     | 2     |     |                                                 |
| wb_pass     |       |     |                                                 |
+-------------+-------+-----+-------------------------------------------------+
| wb_data     | 256   | in  | One pass of data                                |
+-------------+-------+-----+-------------------------------------------------+
| wb_credit   | 1     | out | One write-queue entry freed                     |
+-------------+-------+-----+-------------------------------------------------+
| xo_valid    | 1     | out | One pass of a reduction or cross-lane source    |
+-------------+-------+-----+-------------------------------------------------+
| xo_xlane    | 1     | out | The pass belongs to a cross-lane op             |
+-------------+-------+-----+-------------------------------------------------+
| xo_data     | 256   | out | Pass data                                       |
+-------------+-------+-----+-------------------------------------------------+
| so_grant    | 1     | in  | Store grant, a one-cycle pulse that lets the    |
|             |       |     | oldest store not yet granted read its passes    |
+-------------+-------+-----+-------------------------------------------------+
| so_valid    | 1     | out | One pass of store data                          |
+-------------+-------+-----+-------------------------------------------------+
| so_data     | 256   | out | Pass data                                       |
+-------------+-------+-----+-------------------------------------------------+
| so_mask     | 8     | out | Lane-mask bits of the pass's 8 threads          |
+-------------+-------+-----+-------------------------------------------------+
| cfg_valid,  | 1, 1  | in  | Register access                                 |
| cfg_write   |       |     |                                                 |
+-------------+-------+-----+-------------------------------------------------+
| cfg_addr,   | 2, 32 | in  | Register address and write data                 |
| cfg_wdata   |       |     |                                                 |
+-------------+-------+-----+-------------------------------------------------+
| cfg_rvalid, | 1, 32 | out | Read data, one edge after the access is taken   |
| cfg_rdata   |       |     |                                                 |
+-------------+-------+-----+-------------------------------------------------+

The partition starts with its op queue and write queue empty, and the top
starts with four credits for each. A partition that samples ``rst_n`` high at
edge *k* takes ``iss_``, ``wb_``, ``so_grant`` and ``cfg_`` from cycle *k*.
Stream ops (STORE, REDUCE, XLANE) and LOADs use no op-queue credit, and the
top limits them as section 4.3 of the specification states. The top may use
an ``iss_credit`` or ``wb_credit`` from the cycle after its pulse. A STORE or
REDUCE frees its stream entry for another op from the cycle after its pass 3
is on ``so_`` or ``xo_``, and a cross-lane result may be sent from the cycle
after the source's pass 3 on ``xo_``.

A store reads its four passes onto ``so_`` only with a grant. The top sends
one ``so_grant`` pulse per store, in the SIMD's acceptance order, when its
pass buffer has room for the four passes. The pulse can come before the
store's ``iss_valid``. The partition counts its unused grants (at most two)
and starts its oldest store with one. For a lone store accepted at edge 0
with the buffer free, ``so_grant`` is high in cycle 1 together with
``iss_valid``, and pass 0 is on ``so_`` in cycle 4. The partition starts
with no grant, and the top sends none while the unit is in reset.
