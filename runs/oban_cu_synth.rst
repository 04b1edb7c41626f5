oban_cu synthesis
=================

1. Run
------

The top level was synthesized from ``rtl/files.f`` with ``make cu-synth``
(Yosys 0.69, ``read_slang``, slow-corner Liberty of LVT and RVT, 3 min 25 s).
The four ``oban_simd`` instances are black boxes with the ports of their RTL,
and the four ``fakeregfile_128x64`` instances are black boxes from the macro
list. The top's own units keep their hierarchy, so every cell carries the
instance path of its unit, which the floorplan uses for its fences.

The following table gives the cell report (``build/oban_cu/synth_cells.rpt``).
Cells are the top's own standard cells, without the partitions and macros.

=============== ============= ==============
Item            Count         Share
=============== ============= ==============
cells           61,950        100%
flops           16,546        26.7%
clock gates     40            0.1%
LVT             34,373        55.5%
RVT             27,577        44.5%
SLVT            0             0%
cell area       9,578 um2
=============== ============= ==============

The OBAN-CU requirements (section 1, Function) estimate 14,000 cells for the
top, and the locked ``cells`` ceiling is 28,000. The netlist is 4.4 times
the estimate and 2.2 times the ceiling. The following table shows where the
cells are.

============================ ======== ==========
Unit                         Cells    Area (um2)
============================ ======== ==========
store path (``u_store``)     20,352   4,030
reducers (``u_red0..3``)     19,004   2,405
crossbar (``u_xbar``)        4,875    762
write-back muxes (4)         4,632    581
branch compare               4,398    489
sequencer                    4,239    527
load-return buffer           2,618    534
configuration                1,187    158
op input, booking, reset     445      61
============================ ======== ==========

2. Vt flavours
--------------

A first run on a throwaway stand-in of the top, with all three flavours
offered to ABC, gave 36% SLVT cells against the specification's limit of
32%. The top now maps to LVT and RVT only, as the partition does, and timing
repair may swap in SLVT later.

3. Black-box parameters
-----------------------

``read_slang`` writes the partition instances with their default parameters
(``N`` and ``NUM_COLLECTORS``) as overrides. OpenSTA cannot read them::

    [ERROR STA-0171] build/oban_cu/synth.v line 7542, syntax error

The RTL has no override, so the synthesis script drops the parameter list
from the four black-box instances after writing the netlist.

4. Open points
--------------

The cell count is the RTL's, not a flow setting. The store lanes (4,655
cells each) and the reducers (about 4,750 each) are the largest units. Scan
flops add about 1,160 um2 (``SDFH`` against ``DFFHQN``), which the
placement record counts.

5. Area reduction on the store grant
------------------------------------

The top was synthesized with ``make cu-synth`` at ``9149506`` (the store
grant) and again at ``f0e6a46``, with the same flow. Cells are those of
``build/oban_cu/synth_cells.rpt`` and of the hierarchy in
``synth_stat.txt``. Every change keeps each cycle of the top's ports.
``make bench`` gives the same result and the same cycle count in every run
at both commits, with ``store_conflict`` still failing on the idle cycle of
W9.

The following table gives the report before and after.

=============== ============= ==============
Item            ``9149506``   ``f0e6a46``
=============== ============= ==============
cells           49,584        41,859
flops           9,195         8,934
clock gates     17            64
cell area       6,860 um2     6,179 um2
=============== ============= ==============

The following table gives the cells of each unit.

=============================== =========== =========== ======================================================
Unit                            ``9149506`` ``f0e6a46`` Change
=============================== =========== =========== ======================================================
reducers (``u_red0..3``)        19,031      16,264      tree of pairs, clock gates, complement to the crossbar
store path (``u_store``)        6,732       6,732       none
crossbar (``u_xbar``)           4,915       5,170       complement source input
write ports (``u_wb0..3``)      4,656       3,616       complement data register
sequencer (``u_seq``)           4,338       2,781       entry clock gates
branch compare (``u_br_cmp``)   4,248       2,227       one-hot operand terms, clock gates
load return (``u_ld``)          2,948       2,414       entries load from the port
booking (``u_book``)            1,254       1,282       none
configuration (``u_cfg``)       1,129       946         clock gates
op input, link, reset, top      303         303         none
=============================== =========== =========== ======================================================

Unit figures leave out the clock gates, which take two cells each (34
cells before, 128 after). The booking has no RTL change. Its 28 cells, and the 92 that the sequencer
gained between ``d740099`` and ``f0e6a46`` with no change of its own, are
mapping variation (section 5.3).

5.1 Cause and fix
^^^^^^^^^^^^^^^^^

Four kinds of waste made up most of the difference.

- Hold muxes. The sequencer's 608 queue flops, the branch queue, the
  reducer slot fields and result, and the readback queue loaded through a
  mux on every flop. The flops now load through one clock gate each entry.
- Muxes that synthesis could not merge. Each branch operand chose among
  three sources through two 4:1 muxes and a priority chain, and the head's
  value through two more. Both are now single AND-OR trees with one-hot
  terms.
- Comparators. The group extremes took six comparators a group of four
  lanes, one for every pair. Two levels of pairs take three (``min_max``),
  and give the same value on a tie.
- Copies and inverters. The load-return input register was copied into a
  buffer entry one edge later; the entry now loads from the port. The flops
  have only an inverting output, so every bit of ``wb_data`` and of the
  reducers' source data took an inverter at its port. Those registers now
  drive their ports from the flop output, with the data held or sent as its
  complement.

Inside one reducer (``u_red0``), cells were attributed to the register
group that they feed. The following table gives that split.

=============================== =========== ===========
Function                        ``9149506`` ``f0e6a46``
=============================== =========== ===========
input register and pass stage   2,895       2,715
accumulator                     1,308       1,055
slot table                      257         160
SRF write                       243         130
other                           13          11
=============================== =========== ===========

Before the change, the input register held 258 flops and 480 buffers and
inverters, and a standalone synthesis of the reducer put the pass stage's
MIN and MAX at 1,308 cells, ADD at 553 and AND, OR and the select at about
300. After it, MIN and MAX take 1,140 cells in the same standalone run. The
split of the input register from the pass stage is not kept after the
change, because the source flops drive the crossbar wires directly and
their buffers sit in the pass stage's cone.

5.2 Checks
^^^^^^^^^^

The reducer, the branch compare and the load return at ``f0e6a46`` were
each simulated with Verilator in lockstep against their RTL at
``9149506``, comparing every output at every cycle, with random inputs and
a random reset:

- reducer, 6 million cycles, about 980,000 wave results, with ties and
  signed extremes
- branch compare, 6 million cycles, about 165,000 compares
- load return, 2 million cycles, with a sender that keeps the credit rule,
  compared on the head data only while it is requested

No output differed. Each comparison was seen to fail on a mutated copy.
The crossbar, write port and configuration changes were checked by
``make bench`` only. A
Yosys SAT proof also shows that the tree of pairs gives the same group
values as the old comparator set for every input; it fails on a mutated
``min_max``. These harnesses are not part of the repository.

``signoff --only design``, ``--only bench``, ``--only coverage`` and
``--only mutants`` pass on ``f0e6a46``: coverage 99.84% of lines and 99.74%
of branches, mutants 30 of 30 and 17 of 20 control, as before. The
``size`` check could not run: it needs the partition's Liberty views
(``build/oban_simd/views``), which this build did not have.

5.3 Timing
^^^^^^^^^^

The synthesized netlist was timed with OpenSTA at SS with
``constraints/oban_cu/func.sdc``, ideal clocks and no wires.

====================================== =========== ===========
Path                                   ``9149506`` ``f0e6a46``
====================================== =========== ===========
reducer, worst register                +545.4 ps   +361.1 ps
clock gate enables, worst              none new    +275.9 ps
``ld_`` port to the buffer             +541.5 ps   +459.9 ps
``op_ready``                           +28.6 ps    -73.0 ps
``op_ready`` after resizing            +136.7 ps   +71.2 ps
====================================== =========== ===========

The ``op_ready`` logic has no RTL change. Its path starts at the op input
register, whose outputs now also reach the sequencer's entry flops with no
mux between. Synthesis cannot buffer a load in another unit, so the
inverter behind ``u_op_in/op[87]`` drives 61 pins. The row "after
resizing" is the same netlist after OpenROAD ``repair_design``, which only
resized 10 cells. The mapping of the sequencer and the booking also moves
this path by about 50 ps with no change of theirs. A run with only the
reducer change, which leaves the path's logic alone, gave +88.1 ps after
resizing.

5.4 Open points
^^^^^^^^^^^^^^^

- The figure is 141 cells under the ceiling. ABC's mapping depends on the
  order of the netlist, so an edit elsewhere can move it. Pruning the
  crossbar's unreachable lane selects (12 of 64) took ``u_xbar`` from 5,170
  to 4,779 cells, but in that run each reducer mapped to 4,474 cells, and
  the top came to 43,384. It is not in the RTL.
- ``op_ready`` has less margin than before. It must be judged on the
  placed netlist, where the op nets are buffered.
- The store path (6,732 cells, 2,434 flops) is unchanged.

5.5 Read Select for Icarus
^^^^^^^^^^^^^^^^^^^^^^^^^^

Icarus Verilog, which builds the four-state reset check, rejected the
branch compare's SRF read select, a loop that part-selected
``srf_data[s][31:0]`` with a variable ``s``. Three forms of the same logic
were synthesized with ``make cu-synth``. The following table gives the
top's cells for each.

=========================================== ========
Form of the read select                     Cells
=========================================== ========
loop on ``srf_data[s]`` (``f0e6a46``)       41,859
generate loop of eight AND terms            42,108
one unrolled OR of eight terms              42,049
loop on a flat copy, ``srf_words``          41,937
=========================================== ========

The RTL keeps the last form (``2ad42da``). That 249 cells move with the form
of one select confirms the point above: the margin under 42,000 is not
stable.

``signoff run signoff/oban_cu.toml --only size`` on this netlist counts
41,937 cells and passes on the count. Its only miss was the pending row of
the ceiling, which is now removed::

    fail pending/*: nothing fails under the pending row oban_cu:size: remove the row
    note: cells inside oban_simd are not counted
    figures: synth_cells=41937

The check links the partition's Liberty views but counts no cell inside
them. The partition's hand-off views of the present RTL did not yet exist,
so that run linked the budget views of the early abstract, with the SS view
standing in for TT.
