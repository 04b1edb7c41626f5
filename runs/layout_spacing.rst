Metal spacing at line ends
==========================

1. The faults
-------------

A top ``build/oban_cu/final.gds`` of the flow at 968dfc5, built from a
clean checkout, breaks the kit's smallest metal spacing at places that
sign-off did not report:

====== ====================================================================
Rule   Places (um)
====== ====================================================================
M1.S.1 (1.319, 340.668), (107.915, 509.688)
M2.S.1 (0.135, 191.619)
M3.S.1 (3.401, 379.374), (0.153, 470.817), (106.065, 171.744),
       (100.017, 337.941), (79.137, 341.415)
====== ====================================================================

All lie in the top's own area: the west channel and the die's west edge
(x under 11.664 um), the middle channel (y 335.07 to 346.95) and the two
pair channels (y 166.59 to 178.47 and 503.55 to 515.43). That flow's route
stage stopped after ``CU_ROUTE_PASSES`` passes (1) and wrote ``final.odb``
with the router's violations in it (section 28 of ``runs/oban_cu_route.rst``
counted 36,434 at 80% of that pass), so its GDS is the stream of an
unfinished route. That GDS is not on this machine, and no top was routed
for this record, so the places above were not measured here.

2. What the deck measures
-------------------------

Sign-off's ASAP7 ``drc`` runs the flow's KLayout deck
(``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``) on 36 windows of 10 um or
a fifth of them, whichever is more (80 of the partition's 400). Read in
that deck:

- ``M1.S.1``, ``M2.S.1`` and ``M3.S.1`` (18 nm) keep a marker only if it
  touches no edge of 36 nm or less. A wire of 18 nm has ends of 18 nm, so
  a gap at a line end, or at a jog, is dropped.
- ``M1.S.2`` to ``M3.S.4-5`` (25 to 31 nm) keep only markers of polygons
  that have no edge of 36 nm or more (``M1.S.2`` is written under a blank
  name); ``M1.S.6`` to ``M3.S.6`` (20 nm, corner to corner) drop markers of
  polygons that run parallel to a long edge within 20 nm.
- ``M4.S.1`` to ``M9.S.1`` measure across one direction, by projection.

So a gap that faces a line end is judged by no rule of the deck.

3. The check
------------

``scripts/check_spacing.drc`` measures every edge of M1 to M9, drawing
(datatype 0) and pin (251) shapes together, against the layer's smallest
spacing in the kit's rules: 18 nm on M1 to M3, 24 on M4 and M5, 32 on M6
and M7, 40 on M8 and M9, euclidian, in KLayout's hierarchical mode, over the
whole GDS. It does not measure the larger spacings that the rules ask at
short edges (25 to 31 nm on M1 to M3), the 20 nm corner rule, the 40 nm
tip-to-tip rule of M4 and M5, or vias.

- ``make check-spacing-simd`` and ``make check-spacing-cu`` run it through
  ``scripts/check_spacing.sh`` on ``eco.gds`` and ``final.gds``
  (``SPACING_SIMD_GDS``, ``SPACING_CU_GDS``), and ``make signoff`` runs both.
  It prints each layer's count and up to 20 places, and ends on
  ``CHECK_SPACING PASS`` or ``FAIL``. A missing layout, a KLayout error, a
  missing layer line or an unparsed line fails.
- Both sign-off configurations list it as an own deck (``[decks] own``).
  On a trial copy of the project, ``signoff run signoff/oban_simd.toml
  --only drc`` gave it the whole GDS, not the windows, and listed it as
  ``own/check_spacing`` (9 rules ran). On a copy whose ``eco.gds`` was the
  one-pass ``gcd`` GDS of section 4 (top cell renamed ``oban_simd``), the
  same run failed ``own/check_spacing/M3.space`` with its 4 markers at
  (6.29, 3.26) and (6.29, 4.88) um, while the deck's item passed.
- ``make check-spacing-cases`` (in ``make check``):
  ``tests/cases/spacing/make_cases.py`` writes ``line_ends.gds``, with an
  M1 tip-to-tip gap of 12 nm, an M2 end 15 nm from a side, M3 corners 10 by
  10 nm apart, an M4 tip-to-tip gap of 20 nm to a cell placed twice and an
  M7 one of 30 nm, and ``legal.gds``, the same shapes at the layer's
  spacing. The check fails the first with 6 markers (M3 twice), fails a
  missing layout, and passes the second.

4. Where such gaps come from
----------------------------

Each trial streamed its database with the flow's ``def2stream.py`` and the
platform's layer map, and ran ``scripts/check_spacing.sh``.

=========================================== ======== =================================
Layout                                      Markers  Note
=========================================== ======== =================================
Every cell of the three Vt libraries, alone 0        M1 to M3; each cell's M1 in its
                                                     GDS is exactly its LEF's pins and
                                                     obstructions (212 cells a library)
Partition power grid (``pdn.odb``)          0        rails, straps, taps, macros empty
Top grid with the partition's grid placed   0        on the early abstract of that
in its four partitions                               grid; the SRF macros empty
The same, streamed from a scratch folder    192 (M4) the .lyt's relative LEF path to
                                                     the partition did not resolve;
                                                     KLayout only warned and placed
                                                     ``u_simd0`` and ``u_simd1`` (MX)
                                                     156.6 um south
Partition ``final.odb`` of this build       0        0 router violations after 9
(before the ECO rounds)                              passes; 141 s on 6 threads
Top grid with the four routed partitions    0        the top's ``pdn.odb`` on the early
                                                     abstract, the partition's
                                                     ``final.odb`` stream merged
Top placement, filled, with the four        0        ``placed.odb`` on the early
routed partitions                                    abstract, 93,286 fill cells of the
                                                     partition's list (the top's and
                                                     DECAPx6); no top routing
The flow's example ``gcd`` on ASAP7,        0        the stock flow, 3 threads
routed to the end
``gcd``'s global route with one detailed-   4 (M3)   63 router violations; two gaps of
route pass (``-droute_end_iter 0``)                  15 nm between jogged M3 ends at
                                                     (6.29, 3.26) and (6.29, 4.88) um
=========================================== ======== =================================

The flow's deck, run alone on the one-pass ``gcd`` GDS, reports no M1 to
M3 spacing rule there (its markers: ``GATE.S.1`` 201, the blank-named
``M1.S.2`` 10, ``V1.S.4`` 4 and five others). So a route stopped with
violations leaves gaps at line ends that the deck does not judge, and the
same router run to the end left none, on ``gcd`` and on the partition.
Cells, fill, both grids and the routed partitions together, without the
top's own routing, left none either, on a top placement over the early
abstract, not the placement of section 1's build.

On a trial copy of the project whose ``eco.gds`` and ``eco.odb`` were the
partition's ``final.odb`` stream and database, ``signoff run
signoff/oban_simd.toml --only drc --seed 1 -j 4`` passed 4 of 4 items in
19 minutes: ``own/check_spacing`` (9 rules, 3 min 20 s on the one thread
that sign-off gives it), ``gds/wires``, ``gds/cells`` and the deck on 80 of
400 windows (20,296 markers in 12 rules that stock blocks break too, not
judged). With ``--seed 2`` and ``--seed 3`` (``-j 3`` each) the same run
passed 4 of 4 items again, each time on 80 windows (19,703 and 19,682
markers in 13 stock rules, not judged).

5. Flow changes
---------------

- The route stages of both levels and their ECO and clock rounds read the
  router's count (``detailed_route_num_drvs``). With violations left they write
  ``route_open.odb`` and ``.def`` (``eco_open``, ``eco_N_open`` in the ECO
  rounds) and fail, so no ``final.odb``, ``final.gds`` or hand-off is made
  from an unfinished route. On the one-pass ``gcd`` route the same code
  stopped with 63 violations. ``make cu-open-gds`` streams the top's
  ``route_open.def`` for a look and for the check.
- The GDS rules of both levels fail where KLayout did not read a macro's
  LEF. Streamed from a scratch folder with the top's ``.lyt``, the rule
  stopped on ``Macro not found in LEF file: oban_simd``.

6. The partition's hand-off
---------------------------

The partition was built again on this machine from the present files
(``make simd-place simd-route simd-eco simd-gds``, 8 threads). Its stages
gave the figures of ``runs/oban_simd_route.rst`` section 20 again: global
route +36.4 ps, hold +8.0 ps, no overflow; detailed route 0 violations
after 9 passes; every ECO and clock round ended with 0 violations by the
router's count (``eco_1`` to ``eco_3`` printed ``detailed route: 0
violations``; the clock rounds ``eco_4``, ``eco_5`` and ``eco`` ran before
their script ``flow/oban_simd/eco_clock.tcl`` read the count too);
``eco`` +40.3 ps, hold +8.0 ps.

- ``make check-spacing-simd`` on ``eco.gds``: 0 markers on every layer,
  118 s on 6 threads, ``CHECK_SPACING PASS``.
- ``make simd-signoff`` (``signoff run signoff/oban_simd.toml -j 8``,
  21 minutes)::

      SIGNOFF PASS oban_simd: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults

  ``drc`` passed 4 of 4 items: ``own/check_spacing`` on the whole GDS,
  ``gds/wires``, ``gds/cells`` and the deck on 80 of 400 windows (19,143
  markers in 12 stock rules, not judged). The figures equal section 20's:
  setup +40.26 ps, hold +6.6 ps, 54,695 cells, 104.53 mW.

7. Not reached
--------------

- No top was routed for this record: the top's route stays open
  (``runs/oban_cu_route.rst`` sections 27 to 29), so there is no top
  ``final.gds``, and its spacing is not measured on a routed top. A top
  route that leaves violations now ends without ``final.odb``; its
  ``route_open.gds`` (``make cu-open-gds``) is where the check would count
  the faults of section 1.
- The deck's other rules stay judged on its windows only (pending row
  ``drc_short_edges``).
