.. ==========================================================================
.. design_review.rst : review findings, fixes and covering runs
.. ==========================================================================

=====================
OBAN-CU Design Review
=====================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. Each finding below gives the failing case,
its severity, the fix now in the specification (or the reason for none) and
the testbench run or flow run that covers it. Runs are named by their
``+test`` plusarg in the top-level testbench.

+-----+----------------------------------+----------+------------------------------------+------------------------+
| ID  | Failing case                     | Severity | Fix                                | Covered by             |
+=====+==================================+==========+====================================+========================+
| R1  | Reductions of three SIMDs        | serious  | One reducer per SIMD. Stores,      | ``latency``:           |
|     | accepted at edges 0, 1 and 2     |          | reductions and cross-lane ops read | back-to-back and       |
|     | share one tree, and the third    |          | their source pass by pass into     | all-SIMD cases against |
|     | resolves 19 cycles after         |          | ``so_`` or ``xo_`` with no         | both bounds            |
|     | acceptance. Two stores of one    |          | collector. Slot booking holds a    |                        |
|     | SIMD one edge apart leave the    |          | registered ``op_ready`` low while  |                        |
|     | second 9 cycles late. A store    |          | one more store or reduction could  |                        |
|     | waiting for a collector leaves   |          | miss its bound (specification      |                        |
|     | after 15 cycles.                 |          | 4.3).                              |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| R2  | A store of v5 one edge after the | serious  | Per-pass scoreboard and            | ``latency``: dependent |
|     | add that writes v5 (same wave)   |          | forwarding from EX2 into           | store and dependent    |
|     | waits for the VRF write and      |          | collectors and both streams        | reduction cases        |
|     | leaves after 13 cycles; a        |          | (specification 3.2, 5.3, 5.5).     |                        |
|     | reduction of v5 resolves after   |          |                                    |                        |
|     | 20.                              |          |                                    |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| R3  | Collectors refilled from the top | serious  | Four-entry op queue per partition  | Reference-model        |
|     | give at most 25.6 lane ops per   |          | with credits; a collector is       | figure (specification  |
|     | cycle without conflicts and 23.7 |          | filled on the edge that frees it   | 6), then ``workload``  |
|     | in a cycle model, against 24. A  |          | by the oldest op that the order    | (FIGURE                |
|     | blocked op held a collector.     |          | rules allow.                       | lane_ops_per_cycle)    |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| R4  | A lane write-back and a load     | serious  | Lane write-back has first priority | ``loads`` and          |
|     | return meet at one bank; the     |          | in every bank. ``wb_`` writes go   | ``crossbar``: writes   |
|     | lane result has no holding       |          | through a four-entry write queue   | aimed at banks in use  |
|     | register and is lost.            |          | with credits.                      | by lane write-back     |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| R5  | Stores from SIMD3 and SIMD1      | serious  | Store-order FIFO at the top; the   | ``store_order``        |
|     | swap at the east port and the    |          | east stage serves its head, four   |                        |
|     | load-store unit writes each to   |          | passes in order; stores keep their |                        |
|     | the other's address.             |          | order inside a partition.          |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| R6  | A store right after a compare of | serious  | Lane mask scoreboarded per wave    | ``lane_mask``          |
|     | its wave samples the old lane    |          | and pass, forwarded from EX1 to    |                        |
|     | mask and writes masked threads.  |          | stores and selects.                |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| R7  | A reset of the unit alone in     | serious  | Transfers need ``rst_n`` high;     | ``reset``              |
|     | mid-traffic overflows the load   |          | ports stay closed until the last   |                        |
|     | buffer, cuts a store and loses   |          | reset stage is out; four load      |                        |
|     | an op taken while reset is       |          | credits are returned after reset   |                        |
|     | sampled.                         |          | (interface 3.2).                   |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| R8  | A 44 um spine between u_simd1    | serious  | Top logic in 12 um channels:       | Channel-width check on |
|     | and u_simd2 breaks the 12 um     |          | west, middle and east              | the top floorplan, in  |
|     | channel limit.                   |          | (specification 7.3).               | CI                     |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| R9  | The top's static drop with one   | serious  | Each rail's pads on its own 50 um  | ``signoff`` ir at both |
|     | M9 point per bump reads 2.7%     |          | grid, each fed over its 16 um      | levels                 |
|     | against its share.               |          | footprint; split 0.5% partition,   |                        |
|     |                                  |          | 2.5% top.                          |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| R10 | 240 x 120 um at 53% leaves no    | serious  | Partition height from its          | Utilization check at   |
|     | room for the cells.              |          | synthesized area at 53%.           | the floorplan, in CI   |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| R11 | The locked cell counts would let | minor    | Not adopted: the cell counts are   | ``signoff`` size and   |
|     | the unit grow to three times its |          | estimates, not limits. The         | the README's size      |
|     | estimate.                        |          | collector count brings the         | table                  |
|     |                                  |          | partition nearest 28,000 cells.    |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| R12 | A 32-bit scalar write would      | none     | Not a fault: the SRF macro has a   | ``reductions``: both   |
|     | erase the other scalar of its    |          | 64-bit write mask, which the       | scalars of one row     |
|     | row.                             |          | wrapper drives.                    | written, then branched |
|     |                                  |          |                                    | on                     |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| R13 | The store table left out the     | minor    | The store read goes from the SRAM  | ``latency``            |
|     | spine register.                  |          | into ``so_``; the spine register   |                        |
|     |                                  |          | is in the table.                   |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+

2. Findings on the Specification
================================

The specification and RTL were reviewed again in the same way once both
levels had passed their testbench. The findings R14 to R17 below changed
the design, and each fix is in the specification, the reference model and
the RTL. R18 was found by a global routing run and changed the partition
floorplan. R19 and R20 were found by placements of the top and changed only
the top's RTL.

+-----+----------------------------------+----------+------------------------------------+------------------------+
| ID  | Failing case                     | Severity | Fix                                | Covered by             |
+=====+==================================+==========+====================================+========================+
| R14 | Counted from the accepting edge  | serious  | Both latencies are defined from    | ``transfer_latency``,  |
|     | to the edge at which the         |          | transfer edge to transfer edge.    | ``latency``            |
|     | load-store unit takes pass 0, a  |          | The spine store register is        |                        |
|     | store one edge after the VALU op |          | removed, so ``so_`` feeds the east |                        |
|     | that writes its source takes 9   |          | output register and the store      |                        |
|     | cycles against 8.                |          | FIFOs directly. Lone store 6,      |                        |
|     |                                  |          | dependent store 8, lone reduction  |                        |
|     |                                  |          | to branch 13, dependent 15 cycles. |                        |
|     |                                  |          | ``B`` floor 5 and limit 8,         |                        |
|     |                                  |          | ``R[s]`` limit 9 (specification    |                        |
|     |                                  |          | 3.1, 4.3).                         |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| R15 | SIMD0 is idle. Wave 0 gets four  | serious  | Slot booking also books each       | ``backlog``,           |
|     | one-source ops at edges 0 to 3   |          | SIMD's lanes (``P[s]``, ``W[s]``)  | ``backlog_xlane``,     |
|     | and a store of the fourth result |          | and the crossbar (``X``) as        | ``latency``            |
|     | at edge 4. The result leaves     |          | nominal schedules, covering ops in |                        |
|     | about 17 cycles after the        |          | the sequencer queue, ops waiting   |                        |
|     | store's acceptance, yet          |          | for a collector and a cross-lane   |                        |
|     | ``op_ready`` stays high. The     |          | op of the wave. ``op_ready`` is    |                        |
|     | specification excluded such a    |          | low while one more store could     |                        |
|     | backlog from the bounds.         |          | miss. The exclusion is removed     |                        |
|     |                                  |          | (specification 3.3, 4.3). The rate |                        |
|     |                                  |          | cost is W8.                        |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| R16 | A reset falls between the passes | serious  | The reset rules now require the    | ``reset_load``;        |
|     | of a load return. The sender     |          | load sender to discard every       | ``reset_stale`` shows  |
|     | holds the rest, or memory still  |          | return of a load requested before  | the broken rule        |
|     | has it, and sends it after the   |          | the reset, including returns still |                        |
|     | reset, over a register that the  |          | in the memory system (interface    |                        |
|     | new program has written.         |          | 3.2, specification 2). The model's |                        |
|     |                                  |          | load sender drops them.            |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| R17 | A load return of v5 meets an add | serious  | Each vector load has a LOAD op     | ``load_order``,        |
|     | of its wave that reads v5. No    |          | (class 6, destination register)    | ``load_war``,          |
|     | port tells the sender when an op |          | that fixes its place in the op     | ``loads``, ``mixed``,  |
|     | has read or written a register,  |          | order. The sender returns loads    | ``reset``              |
|     | so the rule "never return a load |          | only after their LOAD, in LOAD     |                        |
|     | to a register in use" cannot be  |          | order. The partition starts a LOAD |                        |
|     | kept, and the add reads the old  |          | when no older op of its wave is    |                        |
|     | or the new value by chance.      |          | left and holds later ones until    |                        |
|     |                                  |          | its returns are written. The write |                        |
|     |                                  |          | queue writes its oldest writable   |                        |
|     |                                  |          | entry, a load return leaves one    |                        |
|     |                                  |          | credit for cross-lane results, and |                        |
|     |                                  |          | XLANE ops issue in acceptance      |                        |
|     |                                  |          | order, which together keep the     |                        |
|     |                                  |          | unit free of deadlock              |                        |
|     |                                  |          | (specification 5.2, 5.7, 5.9;      |                        |
|     |                                  |          | interface 3.1, 4, 5.2).            |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| R18 | The plan's partition floorplan   | serious  | Banks 0 and 2 stand at the south   | ``runs/oban_simd_``    |
|     | stacks two macros per column at  |          | edge and banks 1 and 3 at the      | ``route.rst``          |
|     | the south edge. M1 to M4 are     |          | north edge, so the strip between   |                        |
|     | closed over the macros, so a net |          | the rows is open across the        |                        |
|     | from one slice channel to the    |          | partition. Ports stand above the   |                        |
|     | next has no path below the macro |          | channels only, the clock at the    |                        |
|     | tops for 84 um, and global       |          | inner end of a middle channel, and |                        |
|     | routing left 1,713 gcells of     |          | the channels are closed to global  |                        |
|     | overflow after 10 passes.        |          | placement (specification 7.2).     |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| R19 | The first placement of the top   | serious  | Retimed, with no change of         | ``runs/oban_cu_``      |
|     | (SS, budget view) misses by up   |          | cycles. The booking counts each    | ``place.rst``; every   |
|     | to 431 ps on paths that are not  |          | SIMD's reductions in flight and    | testbench run against  |
|     | register to register with a      |          | keeps a copy of each SRF write     | the unchanged model    |
|     | small mux. The reducer's SRF     |          | flag, loaded an edge early. The    |                        |
|     | write reaches ``op_ready``       |          | store selects are registers set a  |                        |
|     | through 29 cells across about    |          | cycle ahead for both values of     |                        |
|     | 300 um, ``so_valid`` reaches the |          | ``so_valid``. The branch unit      |                        |
|     | store FIFO pointers through 17   |          | reads the SRF and captures the     |                        |
|     | cells, and the op input register |          | wave result at every push. The     |                        |
|     | reaches the branch operands and  |          | crossbar loads the op's fields     |                        |
|     | the crossbar's source select     |          | one edge after issue               |                        |
|     | through about 23.                |          | (specification 4.3, 4.5, 4.8,      |                        |
|     |                                  |          | 4.10). Placed again: -303.2 ps,    |                        |
|     |                                  |          | left on the reducer's slot table   |                        |
|     |                                  |          | into ``op_ready`` and on           |                        |
|     |                                  |          | ``so_valid`` into the store order  |                        |
|     |                                  |          | (-76 ps); open.                    |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| R20 | The placed top (SS, budget view, | serious  | Retimed, with no change of cycles: | every testbench run    |
|     | no repair) misses by 303 ps from |          | each reducer registers its         | against the unchanged  |
|     | a reducer's head pointer to      |          | ``freed`` one-hot, decoded an edge | model                  |
|     | ``op_ready``: the slot-release   |          | early from the SRF write at the    |                        |
|     | one-hot is decoded from the head |          | coming edge and the head after it. |                        |
|     | (4 cells, 228 ps), crosses the   |          | The store-order miss comes from    |                        |
|     | channels to the branch queue,    |          | the budget view's 625 ps at the    |                        |
|     | whose room reaches ``op_ready``  |          | partition port and is judged on    |                        |
|     | in 30 cells.                     |          | the partition's own views.         |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+

3. Known Weaknesses
===================

The following limits were found while the specification was written and are
accepted as stated.

+-----+----------------------------------+----------+------------------------------------+------------------------+
| ID  | Case                             | Severity | Decision                           | Covered by             |
+=====+==================================+==========+====================================+========================+
| W1  | A store or reduction behind an   | minor    | Withdrawn: lane booking (R15) now  | ``backlog``            |
|     | op of its own wave that waits    |          | holds ``op_ready`` low until such  |                        |
|     | for a credit or a collector      |          | a store or reduction meets its     |                        |
|     | waits for that op.               |          | bound.                             |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| W2  | A cross-lane op holds its wave:  | minor    | Accepted to keep the write queue   | ``crossbar``           |
|     | later ops of the wave wait until |          | free of order hazards. Cross-lane  |                        |
|     | its result is written.           |          | ops have no latency bound.         |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| W3  | Load returns are not             | minor    | Withdrawn: LOAD ops order every    | ``loads``,             |
|     | scoreboarded.                    |          | load return among the ops of its   | ``load_order``         |
|     |                                  |          | wave (R17). An op that waits for a |                        |
|     |                                  |          | LOAD is outside the fixed          |                        |
|     |                                  |          | latencies, since the sender sets   |                        |
|     |                                  |          | when the data comes.               |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| W4  | ``op_ready`` cannot see the      | minor    | Accepted: a registered ready must  | ``latency``,           |
|     | class of the next op, so a store | (rate)   | assume the worst class.            | ``workload``           |
|     | booking also holds VALU ops.     |          |                                    |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| W5  | The top's logic does not fit the | serious  | Changed: each reducer stands in    | Top placement of the   |
|     | middle channel: crossbar,        |          | its SIMD's pair channel            | present RTL, ``runs/`` |
|     | reducers and branch compare need |          | (specification 7.3). The middle    | ``oban_cu_place.rst``  |
|     | 4,836 um2 of cells.              |          | channel (2,372 um2 of rows) would  |                        |
|     |                                  |          | have needed 204% density; what     |                        |
|     |                                  |          | stays there fills 83%. The         |                        |
|     |                                  |          | placement is legal, and the        |                        |
|     |                                  |          | reducer inputs of SIMD 1 and 2,    |                        |
|     |                                  |          | which cross their partition, have  |                        |
|     |                                  |          | +337 ps of slack at SS.            |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| W6  | Two top-level paths are not      | serious  | Fixed in the RTL, with no change   | Top placement of the   |
|     | register to register: the        |          | of cycle. The load-return head's   | present RTL            |
|     | load-return head and the east    |          | target SIMD is a one-hot register  |                        |
|     | ``st_valid`` path.               |          | (+20.3 ps at SS after placement),  |                        |
|     |                                  |          | and ``st_valid`` has its own port  |                        |
|     |                                  |          | flop (+501.7 ps to the port).      |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| W7  | The top's own logic is 61,950    | serious  | Fixed in the RTL at ``f0e6a46``,   | ``make cu-synth``;     |
|     | cells, over the ceiling of       |          | with no change of cycle: 41,859    | ``signoff`` size not   |
|     | 42,000 (1.5 times 28,000).       |          | cells (8,934 flops), from 49,584   | run (no partition      |
|     |                                  |          | on the store grant. Clock gates    | views);                |
|     |                                  |          | replace hold muxes, one-hot terms  | ``runs/oban_cu_``      |
|     |                                  |          | replace the branch operand muxes,  | ``synth.rst``          |
|     |                                  |          | the group extremes take three      | section 5              |
|     |                                  |          | comparators a group, and wide port |                        |
|     |                                  |          | registers drive their ports from   |                        |
|     |                                  |          | the flop output. The reducers are  |                        |
|     |                                  |          | 16,264. The margin is 141 cells,   |                        |
|     |                                  |          | within the mapping's variation,    |                        |
|     |                                  |          | and ``op_ready`` falls to +71.2 ps |                        |
|     |                                  |          | at synthesis after resizing.       |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| W8  | With the SIMD of each op drawn   | serious  | Open. Lane booking holds           | ``model/rate.py``      |
|     | at random, the model sustains    |          | ``op_ready`` low in 55% of the     | ``--simd-order``       |
|     | 14.46 lane ops per cycle against |          | cycles: a VALU op less than four   | ``random``; in turn    |
|     | 24 (27.15 with the SIMDs in      |          | edges after another of its SIMD    | 27.15 (specification   |
|     | turn).                           |          | leaves a dependent store no        | 6)                     |
|     |                                  |          | margin, and ``op_ready`` cannot    |                        |
|     |                                  |          | see the next op's class (W4).      |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| W9  | With ``st_ready`` high, the east | serious  | Fixed. A store that streams keeps  | ``store_conflict``     |
|     | port could idle for a cycle      |          | the bank of its next pass, and the | passes in the          |
|     | inside a store. A lane           |          | lanes hold for one cycle when the  | testbench, with the    |
|     | write-back refused the bank read |          | lane write entering EX2 falls in   | lanes held in 48       |
|     | of the store's pass 3, and the   |          | that bank (specification 5.4,      | cycles and no idle     |
|     | east register was fed from       |          | 5.8). The stall is a register set  | east cycle             |
|     | ``so_`` while the store's slot   |          | a cycle ahead. The partition's RTL |                        |
|     | in the pass buffer had no later  |          | changed, its ports did not, and    |                        |
|     | pass in hand. The store grant    |          | the top is unchanged.              |                        |
|     | left the same 16 idle cycles.    |          |                                    |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
| W10 | With ``st_ready`` high, the east | serious  | Fixed. A store handles a pass only | ``store_forward``      |
|     | port could idle for a cycle      |          | when its writer's later passes can | passes in the          |
|     | inside a store that forwarded a  |          | follow at every edge               | testbench, with the    |
|     | pass from EX2 while the lane     |          | (specification 5.5, 5.8), and      | store held for its     |
|     | write of its next pass waited in |          | waits otherwise. The collectors    | writer in 40 cycles    |
|     | a collector for refused operand  |          | give the streams their dispatch,   | and no idle east cycle |
|     | reads. ``conflicts`` had 8 such  |          | oldest and pass-3 flags. The       | in any run             |
|     | cycles and ``store_forward``     |          | partition's RTL changed, its ports |                        |
|     | 20.                              |          | did not, and the top is unchanged. |                        |
+-----+----------------------------------+----------+------------------------------------+------------------------+
