oban_cu placement of the present RTL
====================================

1. Buffer Flood
---------------

``make cu-place`` on the present RTL, with the reducers in the pair
channels, inserted 22,152 repair buffers on 4,809 nets after global
placement. 23,644 cells then had to be moved off the partitions, and the
detailed placer was stopped after 30 minutes with displacements of 1,481
sites by 111 rows::

    [INFO RSZ-0038] Inserted 22152 buffers in 4809 nets.
    legalise: 23644 cells moved off macros
    [INFO DPL-0005] Max displacement: +/- 1481 sites horizontally, +/- 111 rows vertically.

Reading the global placement gave three causes.

- ``u_wb0`` and ``u_wb3`` (1,164 cells each) had no fence. The placer keeps
  an unfenced cell out of every fence, which left them the north and south
  edge channels only, and both units were split between the two die edges.
  ``u_wb0/wb_data[57]_reg`` stood at (252, 8) um and drove a load at
  (0, 679) um. Their nets took 12,164 of the 22,152 buffers.
- The fences covered the 1 um band without rows beside every macro. 9,186
  cells were placed there and all moved to the band's edge, where they
  piled up for the legalizer.
- Wire delays were estimated on M4 and M5, although a net long enough to
  need repeaters crosses a partition, whose abstract blocks M1 to M5. On
  one global placement, M4 and M5 gave 7,659 repair buffers and M6 and M7
  gave 5,579.

No timing view of the partition existed before its routing, so its pins
were ideal and every path to or from a partition was untimed.

2. Changes
----------

``u_wb0`` is fenced in the north pair channel and ``u_wb3`` in the south
pair channel, each at its partition's port edge. Each fence now covers rows
only. The cells are made legal before the electrical repair. Signal wires
are estimated on M6 and M7. Until the partition's own views exist, a budget
view (``flow/oban_cu/budget.tcl``) gives each partition port 625 ps on its
side and the drive of the partition's port buffer.

3. Result
---------

The following table compares the runs. Timing is at SS with ideal clocks
and the budget view, before any timing repair.

======================== ===================== ======================
Figure                   before                after
======================== ===================== ======================
repair buffers           22,152 on 4,809 nets  7,317 on 2,875 nets
cells moved off macros   23,644                4,769
largest legalizer move   stopped after 30 min  17.5 um
cells, taps included                           81,123
cu-place, clean build                          16 min 19 s
WNS / TNS                                      -431.4 ps / -63.9 ns
worst hold, SS / FF                            +28.7 / +6.5 ps
======================== ===================== ======================

``check_floorplan`` passes on the placed database, with no cell in a macro
halo. Slew and capacitance are met. The following table gives the worst
path of each kind among the first 20,000 endpoints.

====================== ========== ========= ==============================================
Kind                   worst (ps) failing   worst path
====================== ========== ========= ==============================================
channel to channel     -431.4     141       ``u_red2/srf_write_reg`` to ``u_book/op_ready_reg``, 29 cells
partition to channel   -421.1     182       ``u_simd3/so_valid`` to ``u_store/u_lane3/head[4]_reg``, 17 cells
partition to port      -220.4     16        ``u_simd3/scan_out`` to ``scan_out``
partition to partition -128.7     48        ``u_simd0/scan_out`` to ``u_simd1/scan_in``
channel to partition   +68.8      0
input port to channel  +123.9     0
channel to output port +352.9     0
====================== ========== ========= ==============================================

The op input register also reaches the branch operands (-119.6 ps, 117
endpoints) and the crossbar's source select (-81.7 ps) through about 23
cells, and ``so_data`` and ``so_mask`` miss by 77 to 82 ps into the east
data registers. The load-return head's registers have +20.3 ps and the
``st_valid`` port +501.7 ps from its flop (design review W6). The reducer
inputs of SIMD 1 and SIMD 2, which cross their own partition, have +337 ps.

4. Retimed RTL
--------------

The RTL retimed for design review R19 maps to 60,650 cells (62,336
before). Placed the same way, it gives WNS -303.2 ps and TNS -9.59 ns
(-431.4 ps and -63.9 ns before), with hold +6.5 ps. Besides the scan
paths, 13 endpoints fail::

    slack_ps depth  startpoint                 endpoint
      -303.2    30  u_red1/head[1]_reg/QN      u_book/op_ready_reg/D
       -75.9    11  u_simd3/so_valid           u_store/serve_select[2]_reg/D
       -61.4    12  u_simd3/so_valid           u_store/order_head[1]_reg/D
       -28.9    10  u_simd3/so_valid           u_store/st_valid_reg/D

The reducer's slot table still reaches ``op_ready`` through its head
pointer, and ``so_valid`` still passes about 11 cells to the store-order
registers, where a 2:1 choice was intended. Both need a further RTL
change. The placement stage runs no timing repair, so the smaller misses
are not yet final.

5. Open Points
--------------

- Two paths still need RTL changes (section 4): the reducer's slot table
  into ``op_ready`` and ``so_valid`` into the store-order registers.
- The scan paths between partitions and to ``scan_out`` are timed here
  because the flow leaves ``scan_en`` free; sign-off holds it by case
  analysis in the functional mode.
- The budget view has no clock insertion delay, so the clock tree cannot
  be balanced to the partition with it.
- The clock tree, routing and sign-off of the top were not run.
