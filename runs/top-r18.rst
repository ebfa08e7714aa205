Top: supply stack pads on the routing tracks (run top-r18)
==========================================================

Run ``top-r18`` repeats ``top-r16`` with one change in ``flow/top/pdn.tcl``: the stacks from the
M2 rails to the M7 straps put their pads on M3 to M6 on the routing tracks (``add_pdn_connect
... -ongrid {M3 M4 M5 M6}``), since most of ``top-r16``'s first-pass violations sat at those pads
(``runs/top-r16.rst``). It read the tile views of ``tile-r9`` and first ran to the end of the
detailed route's first pass, which is where the change shows::

    make top-groute TOP_BUILD=build/top-r18 TILE_VIEWS=views/monrovia_tile
    make top-route TOP_BUILD=build/top-r18 TILE_VIEWS=views/monrovia_tile TOP_ROUTE_THREADS=14 TOP_DROUTE_END_ITER=0

Figures from the logs in its build folder, and from ``5_2_route.drc.rpt`` of both runs read by
position and net::

    placed cells of the top: 26311, of them repeaters: 11830            (4_place.log)
    Total         25600796       5303120           20.71%            11 / 12 / 1534   (5_1_grt.log, after repair)
    worst slack max -11.09, worst slack min 10.03                       (5_1_grt.log, estimated)
    [INFO DRT-0199]   Number of violations = 28601.                      (5_2_route.log, first pass, 19 min at 14 threads)

.. list-table::
   :header-rows: 1

   * - first pass
     - ``top-r16``
     - ``top-r18``
   * - violations
     - 32,097
     - 28,601
   * - of them against VDD or VSS
     - 16,040
     - 12,206
   * - in the bank row
     - 19,834
     - 17,018
   * - on M6 against the supplies in the bank row
     - 7,133
     - 5,691
   * - on M6, M5, M4
     - 12,986, 6,807, 3,886
     - 11,538, 5,065, 3,470

The change is kept. It leaves most of the violations where they were: three in four of the
supplies' share remain, and the first pass is no measure of how the later passes converge.

Finish, ECO stages and routing ECO
----------------------------------

The same build folder was then taken through finish, the ECO by threshold voltage and the
routing ECO, which routes again every net that the first pass left a violation on, with the
router's bound raised to 40 passes after its first (commit ``ec297c7``, whose fix lets the ECO
find a net that the finish stage renamed)::

    make top-eco-route TOP_BUILD=build/top-r18 TILE_VIEWS=views/monrovia_tile TOP_ROUTE_THREADS=14 TOP_DROUTE_END_ITER=0 TOP_ECO_THREADS=14 TOP_ECO_ROUTE_END_ITER=40

From ``8_eco_route.log``::

    eco-route: 27447 cells kept, 10 changed, 278 cells near them; 8577 nets to route again (475 of the cells, the rest of 37192 entries in the router's report)
    [INFO DRT-0199]   Number of violations = 35418.      (its first pass, 20 min at 14 threads)
    [INFO DRT-0199]   Number of violations = 157.        (the 41st and last pass)
    [INFO ANT-0002] Found 0 net violations.
    worst slack max -19.38                                  (extracted, func at SS)
    tns max -147.54
    worst slack min 8.99

Violations after each pass: 35,418, 2,512, 1,703, 825, 727, 680, 659, 626, 547, 538, 421, 399,
373, 368, 345, 330, 253, 291, 237, 229, 226, 223, 219, 213, 211, 231, 212, 209, 209, 208, 196,
184, 178, 189, 181, 180, 179, 179, 179, 176, 157. The passes took about three hours in all
(01:59 to 04:58 by the clock); from the 20th on each took 3 to 5 minutes on 2 to 3 busy cores,
and the count stood between 157 and 231. Of the 157 left, read from ``8_eco_route.drc.rpt`` by
position: 135 lie within 3 um of a tile's east or west edge and 22 over the tiles, none in the
bank row, the bands or the channels; 126 name a tile's obstruction and 31 a supply (shorts on M6
65, M4 35, M2 27; M5 spacing 17). This is where ``top-r11``'s routing ECO also stopped (201 of 213
at the tiles' east and west edges): the top's wires where they reach the tiles' edge pins.

Not run: a detailed route of this layout from its global route without the ECO's restart; a
change of the tile's pin windows (the tile's LEF), which the remaining violations point at.


Sign-off
--------

``signoff run signoff/monrovia.toml -D top=build/top-r18 -D top_final=8_eco_route -j 12 --record
--out build/signoff/monrovia-r18``, on ``8_eco_route`` and the tile of ``tile-r9``, with the
pending rows for ``clocks``, ``record`` and ``drc`` taken out before it (the routing ECO had fixed
``clocks`` on ``top-r11``, ``drc`` had passed its judged rules there, and ``--record`` writes the
record); rows for ``drc`` and ``clocks`` with this run's figures were added after it. Verdict lines in
``top-r18-signoff.txt``, with the pending rows' texts cut short::

    SIGNOFF FAIL monrovia (not signed off): 23 passed; failed: drc, clocks; open: routing, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

What it measured:

- bench, coverage, gate-level simulation, mutants, equivalence, crossings, constraints, SDC,
  grid, macros, parasitics, corners and power pass.
- slack: setup -12.5 ps at SS in func and bist on 16 paths from the ``req_addr`` inputs into
  tile 1 (``req_addr[16]`` to ``gen_tile[1].tile/req_addr[4]``), 77.4 ps in all; the stage-3 links,
  -92.9 ps on ``top-r16``, pass. Hold passes in every mode.
- electrical: 107 slew misses at SS, 10 at TT and 25 at FF, the worst at link repeater inputs
  (``link_7530/A`` 0.432 ns at SS, ``link_4840/A`` 0.364 ns at FF).
- clocks: port skew 50.0 ps at FF against 47.15 ps in func and bist, at port 4's reset
  synchroniser (1 of 20 port registers); SS and TT pass, and clock slew passes.
- drc: 42,513 ``V4.S.1-2-3`` (V4 cuts 24 nm apart, the deck wants 33 nm) and 6 ``M6.AUX.3``. The
  V4 cuts are those of the supply stacks' M4-M5 via, ``VIA45_1_4_78_78_M3_M4_M5_M6`` in
  ``8_eco_route.def``: four cuts 24 nm wide at a 48 nm pitch, which pdngen wrote once the pads
  went on the tracks; on ``top-r16`` the rule counted 244. The six M6 bends lie within 3 um of the
  east edges of tiles 3 and 5.
- ir passes: VDD 1.571% (11.0 mV at ``clock_bist_5``), VSS 1.419% (9.93 mV at ``link_3851``),
  against 1.8% (1.766% and 1.371% on ``top-r16``). Power: 214.0 mW on the workload at TT.
- lvs: 1 short (VDD to VSS to ``link_10084_net`` to ``link_1916_net``, at the east edge of tile 3);
  ``wells`` reports 1,472 n-wells untied inside the tiles (the ``tool:`` row, tried again).
- routing: 11 of 15 items fail, 180 violations in its count, all within 3 um of a tile's east or
  west edge or over the tiles: shorts between the top's metal and the tiles' obstruction (M6 83,
  M4 35, M2 32), M5 spacing 17, and 31 shorts against VDD and VSS.
- record: 24 figures written to ``runs/signoff.csv`` (the item is not applicable on a recording run).

The same layout passes ``make wells-top`` (``wells: 4353 n-wells, 0 reach no tap``) and
``make wells-top-bad`` fails as it must (1,496 untied with the tiles' taps cleared); scan shift
``make scan-shift-top SCAN_TOP_DB=build/top-r18/8_eco_route.odb`` gives ``83 passed, 0 failed``.
Flat timing is ``levels-r8.rst``, power ``power-r7.rst``; the routed layout is ``top-r18.png``.
