Top from a clean checkout with the flow's defaults (run top-r19)
================================================================

Run ``top-r19`` built the top on a new machine from an empty build folder, with the files of commit
``d0141d8`` and the settings that are now the flow's defaults, beside the tile's run ``tile-r10``
(``runs/tile-r10.rst``). Two changes go into the top against ``top-r18``:

- the RTL of ``spx_mbist``, ``spx_ahb_slave`` and ``monrovia`` keeps ``BIST_BUSY``, ``BIST_DONE``
  and ``BIST_RESULT`` across ``hresetn`` (commit ``f8a4701``, for the failing bench run
  ``+test=bist_hresetn``; the tile's RTL is unchanged);
- ``flow/top/pdn.tcl`` puts only the M3 and M6 pads of the supply stacks on the routing tracks.
  With the M4 and M5 pads on the tracks as well (``top-r18``), pdngen wrote the M4-M5 via of each
  stack with four cuts 24 nm apart, one track pitch, and ignored the cut pitch given; sign-off's
  drc counted 42,513 ``V4.S.1-2-3`` violations. A trial of the stage on this run's floorplan
  compared the vias written to the DEF::

      -ongrid {M3 M4 M5 M6}                    VIA45_1_4_78_78_M3_M4_M5_M6  V4 cuts at x 12..36 and 60..84 nm: 24 nm apart
      -ongrid {M3 M4 M5 M6} -max_columns 2     VIA45_1_2_78_78_M3_M4_M5_M6  V4 cuts at x 12..36 and -36..-12 nm: 24 nm apart
      -ongrid {M3 M4 M5 M6} -split_cuts ...    single VIA45 at a 96 nm pitch, M4 pieces 15 nm apart end to end
      -ongrid {M3 M6}                          VIA45_1_4_78_78_M3_M6        V4 cuts 54 nm apart

  The last is taken.

The flow's defaults now match the build: the top reads the released tile views in
``views/monrovia_tile`` (``TILE_VIEWS``), its detailed route stops after the first pass
(``TOP_DROUTE_END_ITER=0``), and the routing ECO routes the nets with violations again over 7
passes (``TOP_ECO_ROUTE_END_ITER=6``), both on 14 threads (``TOP_ROUTE_THREADS``). Command::

    make top-eco-route

The top's routing ECO was started once with the former bound of 20 passes and
stopped at its start, since that bound would not have left time for the sign-off in this session;
it was started again with the bound of 6.

Figures from the logs in ``build/monrovia``::

    11462 7.52E+04 cells                                                 (synth_stat.txt, the top's own cells)
    placed cells of the top: 25672, of them repeaters: 11848             (4_place.log)
    worst slack max -19.13                                               (4_place.log)
    Total         25527637       5301656           20.77%             8 / 14 / 1469   (5_1_grt.log, after repair)
    worst slack max -0.86, worst slack min 1.85                          (5_1_grt.log, after repair, estimated)
    [INFO DRT-0199]   Number of violations = 29245.                       (5_2_route.log, first pass)
    worst slack max -91.36, worst slack min -3.61                        (6_final.log, extracted)
    worst slack max 4.12, worst slack min -0.14                          (7_eco.log, extracted)
    eco-route: 26835 cells kept, 17 changed, 609 cells near them; 8758 nets to route again
    [INFO DRT-0199]   Number of violations = 35828.                       (the routing ECO's first pass)

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-r18``
     - ``top-r19``
   * - overflow after repair at global route
     - 1,534
     - 1,469
   * - setup / hold at global route, estimated (ps)
     - -11.09 / +10.03
     - -0.86 / +1.85
   * - violations after the first pass
     - 28,601
     - 29,245
   * - violations after the routing ECO's first pass
     - 35,418
     - 35,828

This machine is slow: from floorplan to ``7_eco`` the top took about three hours beside the tile,
and the detailed route's first pass 75 minutes at 14 threads (19 minutes on ``top-r18``). The
first start of the routing ECO ended with the session in its second pass. It was started again
with the same command on the same ``7_eco``, and its first pass gave the same count.

The routing ECO (``8_eco_route``) ran its 7 passes in 2 hours 34 minutes at 14 threads, the
first two taking 57 and 59 minutes, the last five 2.5 to 15 minutes each::

    [INFO DRT-0199]   Number of violations = 35828.                       (pass 1 of 7)
    [INFO DRT-0199]   Number of violations = 2643.
    [INFO DRT-0199]   Number of violations = 1776.
    [INFO DRT-0199]   Number of violations = 846.
    [INFO DRT-0199]   Number of violations = 721.
    [INFO DRT-0199]   Number of violations = 644.
    [INFO DRT-0199]   Number of violations = 615.                         (pass 7, the last)
    worst slack max -9.18, tns max -118.01                               (extracted, SS)
    worst slack min -8.77, tns min -143.30                               (extracted, FF)
    eco-route: extracted: slow, 1872 top registers on clk, 489.5 to 576.2 ps, mean 539.8 ps
    eco-route: extracted: fast, 1872 top registers on clk, 324.0 to 395.0 ps, mean 370.6 ps

The first passes follow those of ``top-r18`` closely (35,418, 2,512, 1,703, 825, 727, 680, 659 there),
so the bound of 7 passes leaves about four times the 157 violations that ``top-r18`` kept after
41. The flow's own timing after extraction misses setup by 9.2 ps on the stage-3 inputs of tile 6
(``s3_in_flit``) and hold by 8.8 ps at FF on the port inputs of tile 2 (``req_addr``,
``req_wdata``), where ``top-r18`` passed hold.

Sign-off (``signoff run signoff/monrovia.toml -j 12 --record --out build/signoff/monrovia-r19``,
the toml's defaults ``top=build/monrovia`` and ``top_final=8_eco_route``) ran beside the
project's own scripts and took 2 hours 32 minutes. Its console is in ``top-r19-signoff.txt``::

    SIGNOFF FAIL monrovia (not signed off): 23 passed; failed: routing, drc, slack, clocks; open: lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- ``drc`` no longer reports ``V4.S.1-2-3`` in the 527 windows that the deck ran (42,513 over the
  die on ``top-r18``), so the cut pitch of the supply stacks holds. It fails on 40 markers among
  the router's remaining violations: 32 M6 bends from the east edge of tile 3 on, and 2 M5, 2 M7,
  3 V5 and 1 V6 spacing violations at the east edge of tile 5 (693.28,195.63 um).
- ``slack``: setup -13.3 ps at SS on 29 stage-3 link paths from tile 2 into tile 6, in func and
  bist; hold -5.1 ps at FF on 16 paths from the ``req_addr`` inputs into tile 2, in every mode.
  ``top-r18`` missed setup by 12.5 ps on ``req_addr`` paths into tile 1 and passed hold.
- ``electrical``: 123 pins over the slew limit at SS, 6 at TT and 1 at FF, at link repeater
  inputs (``link_4518/A`` 0.414 ns at SS).
- ``lvs``: 12 shorts among the router's remaining violations, and the wells item's ``tool:`` row.
- ``routing``: 18 rule items with 657 markers in all (203 M6 and 161 M4 shorts against the tiles'
  obstruction and the supplies, the most) and 61 shorts, at the tiles' east and west edges.
- ``clocks`` fails only on the two pending rows of ``top-r18``'s port skew, which nothing fails
  under now and which are removed. Port skew passes (50.0 ps at FF at port 4's synchroniser on ``top-r18``),
  and so does ``ir``: 1.55% on VDD and 1.38% on VSS (1.571% and 1.419% on ``top-r18``).

The project's own scripts on this layout::

    make fourstate                           8 passed, 0 failed (RTL)
    make scan-shift-top                      83 passed, 0 failed (chains 32 and 33: 927 flops, 34: 91)
    make wells-top wells-top-bad             wells: 4353 n-wells, 0 reach no tap; 1496 with the tiles' taps cleared
    make top-picture-route                   runs/top-r19.png
    flat timing and power                    runs levels-r9 and power-r8

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``top-r18``
     - ``top-r19``
   * - router violations left by the routing ECO
     - 157 (41 passes)
     - 615 (7 passes)
   * - setup at SS / hold at FF (ps)
     - -12.5 / passes
     - -13.3 / -5.1
   * - slew pins over the limit at SS
     - 107
     - 123
   * - ``lvs`` shorts
     - 1
     - 12
   * - ``drc`` V4 spacing / other markers
     - 42,513 / 6
     - 0 / 40
   * - port skew at FF (ps, limit 47.15)
     - 50.0
     - passes
   * - static IR, VDD / VSS
     - 1.571% / 1.419%
     - 1.55% / 1.38%

The 7-pass bound of the routing ECO costs the layout against ``top-r18``: more router
violations, shorts and ``drc`` markers remain at the tiles' edges. The hold miss at the port
inputs of tile 2 was already in the flow's own timing after the ECO (-8.8 ps at FF). Not done:
no ECO for the slew, setup or hold misses, and no further routing passes.
