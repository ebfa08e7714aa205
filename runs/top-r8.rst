Top: windows of two pitches around the tile's edge pins, routed to GDS (runs top-r8 and top-r9)
===============================================================================================

Both runs start from the design of ``top-r7`` on the routed tile of ``tile-r5``, with the windows
in the tile's M4 and M6 obstruction widened to two track pitches (96 nm on M4, 128 nm on M6, so
that the 72 nm that the spacing tables want from wide metal fit), side by side at 7 threads each
in detailed route:

- ``top-r8``: with a band of M3 and M5 obstruction 0.3 um wide along the tile's east and west
  edges, so that the top reaches the pins only along their tracks (``TILE_EDGE_VIA_BAND=0.3``,
  the LEF in ``views/monrovia_tile`` at the time)::

      make top-route TILE_VIEWS=views/monrovia_tile TOP_ROUTE_THREADS=7 TOP_DROUTE_END_ITER=7

- ``top-r9``: without the band, its LEF written by ``flow/tile/abstract.tcl`` from the database of
  ``tile-r5`` into a folder of its own, with the Liberty views of the release beside it; ``make
  tile-release`` later wrote the same LEF byte for byte into ``views/monrovia_tile``
  (``runs/tile-r5.rst``)::

      make top-eco TOP_BUILD=build/top-v1 TILE_VIEWS=build/lef-v1 TOP_ROUTE_THREADS=7 TOP_DROUTE_END_ITER=7

Both placed and clocked the same (``4_cts.log``: setup -48.94 ps, hold +9.66 ps at FF, as on
``top-r5``). From the stage logs:

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-r8`` (band)
     - ``top-r9`` (no band)
   * - global route, overflow before / after repair
     - 1,642 / 1,599
     - 1,339 / 1,326
   * - global route, before repair: setup WNS, TNS; hold WNS (ps)
     - -224.1, -6,401; +3.11
     - -180.7, -8,491; +5.74
   * - global route, after repair: setup WNS, TNS; hold WNS (ps)
     - -89.5, -948; -17.7
     - -56.4, -227; +3.97
   * - global route, after repair: tile registers at SS (ps)
     - 514.0 to 539.9 (tiles 0 to 3 about 25 ps later than 4 to 7)
     - 481.1 to 489.9
   * - router violations after passes 0 and 1
     - 32,091; 4,308
     - 32,200; 3,628

``top-r8`` was stopped after its second pass: the band gave more violations, not fewer, and its
global route delayed the clock of four tiles. ``abstract.tcl`` draws no band since (the option
stays for a study).

Detailed route of top-r9
------------------------

Eight passes at 7 threads (``TOP_DROUTE_END_ITER=7``), 81 minutes in all::

    pass                  0       1      2      3      4      5      6      7
    violations        32,200   3,628  2,458    777    694    616    583    538
    minutes               28      34      9      4      2      1      1      2

``top-r7``'s one-pitch windows had 23,889 after the second pass, ``top-r5``'s covered pins 5,060,
and ``top-r5`` ended at 1,233 after six. Of the 538 left (``5_2_route.drc.rpt``), 507 lie within
3 um of a tile's east or west edge, 28 over the tiles and 3 in the north band: shorts between
the top's metal and the tile on M4 (153; 0.05 to 0.3 um inside the edge, and about 2 um inside
at the strip's inner end), M6 (130) and M2 (95, 0.35 to 1.2 um inside), M4 and M5 spacing (36
and 37), M4 end of line (24), and 49 M6 shorts with the top's VDD. 2,924,697 um of wire and
883,951 vias. The router's violations stand in the layout; no routing ECO was run on them.

Finish and ECO
--------------

Finish placed 1,843,735 fillers and extracted (``6_final.log``, then ``7_eco.log``)::

    finish: extracted: slow, tile registers (clk pin and 213.6646 ps inside): 504.2, 503.8, 511.9, 515.9, 523.2, 521.5, 519.9, 520.3
    finish: extracted: fast, 1870 top registers on clk, 281.4 to 376.7 ps, mean 357.1 ps
    worst slack max -126.07                      (finish, extracted)
    tns max -23736.67
    worst slack min -0.00
    eco: round 1, 836 setup endpoints below 5 ps, 2435 cells to SLVT
    eco: round 2, 132 setup endpoints below 5 ps, 0 cells to SLVT
    eco: 1 cells on hold paths to RVT, 0 kept for setup
    worst slack max -99.69                       (ECO, extracted again)
    tns max -3923.25
    worst slack min -0.00

The GDS of ``7_eco`` was streamed with the tile's GDS of ``tile-r5``. Picture: ``top-r9.png``
(``make top-picture-route TOP_BUILD=build/top-v1``, the finished ``6_final``).

Sign-off of top-r9
------------------

``signoff run signoff/monrovia.toml -j 13 --record`` on ``7_eco`` (``build/monrovia`` pointed at
the run's build folder; the tile of ``tile-r5``), 63 minutes; the console is in
``top-r9-signoff.txt``::

    SIGNOFF FAIL monrovia (not signed off): 22 passed; failed: ir; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- ``ir`` failed only on its pending row: the drop meets the limit (1.35% on VDD, 1.75% on VSS,
  against 1.8%, with the bumps as sources), and the command asks for the row to go; it was
  removed after the run.
- ``lvs``: 14 shorts (166 on ``top-r4``), one of them joining VDD, VSS and two link nets; and
  ``wells`` as on every top before (1,392 n-wells inside the tiles counted untied: the
  ``tool:`` row). ``make wells-top`` on the same GDS: 4,273 n-wells, 0 reach no tap.
- ``drc``: 2 of the judged rules fail on the 486 windows that the deck ran, M6.AUX.3 (4
  markers) and V4.S.1-2-3 (1); on ``top-r4`` 11 of 14 failed.
- ``routing``: 581 violations on the finished layout.
- ``slack``: setup -99.69 ps in func and bist at SS, ``gen_tile[5].tile/s3_out_flit[145]`` to
  ``gen_tile[1].tile/s3_in_flit[145]``, 120 endpoints; hold passes in every mode and corner.
- ``clocks``: port skew 73.7 ps against 47.15 ps on the port reset synchronisers
  (``gen_port_reset[4]``), and their clock slew 183.4 ps at TT against 60 ps.
- ``electrical``: 117 pins over the 0.32 ns slew limit at SS, 5 at TT and FF (link repeater
  inputs, ``wire3528/A``).
- Passed: lock, size, structure, equiv, design, bench, coverage, gatesim, rtl, mutants,
  crossings, placement, power, parasitics, corners, grid, constrained, exceptions, sdc, macros,
  levels, goals.

``make scan-shift-top`` on ``top-r9``: 83 passed, 0 failed (the top's 3 chains and the 32 tile
chains through it). Flat timing: ``runs/levels-r6.rst``.
