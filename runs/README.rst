Runs
====

Each run that decided something has a record beside this table. Slack is in func mode at the SS
corner with 5% derates and the locked uncertainties; before the clock tree the clocks are ideal.
Figures come from the logs named in each record.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - area
   * - ``tile-s1``
     - tile
     - synthesis, ``ROB_DEPTH`` 14
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,945 cells, 3,792 um2
   * - ``tile-s2``
     - tile
     - synthesis, ``ROB_DEPTH`` 16 (trial)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 26,231 cells, 3,940 um2
   * - ``tile-p1``
     - tile
     - placement with scan chains
     - -4.2
     - -73.8
     - not timed
     - not routed
     - not routed
     - die 98.28 x 95.04 um, 53.7%
   * - ``top-s1``
     - top
     - synthesis, tiles as macros
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,396 cells of its own
   * - ``top-g1``
     - top
     - global route on a stand-in tile abstract
     - -342.5
     - -7,390
     - not timed
     - 557,467
     - not routed
     - 26,347 placed cells, 844 x 250 um

   * - ``top-g2``
     - top
     - global route on the tile's abstract from ``tile-p1``
     - -618.6
     - -16,770
     - not timed
     - 1,215,252
     - not routed
     - 27,519 placed cells, 894.24 x 253.04 um
   * - ``top-g3``
     - top
     - global route with planned link repeaters
     - -511.5
     - -8,001
     - not timed
     - 247,973
     - not routed
     - 23,540 placed cells, 894.24 x 253.04 um

   * - ``tile-p2``
     - tile
     - placement with split link pins
     - -12.9
     - -126.0
     - not timed
     - not routed
     - not routed
     - die 98.28 x 95.04 um, 54%
   * - ``top-g4``
     - top
     - global route on the abstract of ``tile-p2``, scan and port buffers
     - -302.8
     - -18,890
     - not timed
     - 41,936
     - not routed
     - 25,324 placed cells, 894.24 x 253.04 um
   * - ``top-g5``
     - top
     - global route, southern link repeaters on 20 heights, north band M2 held back
     - -157.2
     - -6,971
     - not timed
     - 37,861
     - not routed
     - 26,150 placed cells, 894.24 x 253.04 um

   * - ``tile-r1``
     - tile
     - routed, GDS, sign-off run (the tile of ``tile-p1``)
     - -6.2
     - -10.4
     - -2.8
     - 0
     - 0
     - 5,243 um2 of cells, 59.8%
   * - ``top-g6``
     - top
     - placement with the hresetn bound corrected
     - -65.2
     - -4,604
     - not timed
     - not routed
     - not routed
     - 894.24 x 253.04 um
   * - ``top-g7``
     - top
     - global route (three rounds), wires estimated on M4 and M5, 64 um north band
     - -35.6 at placement, -110.0 at global route
     - -527, -2,546
     - not timed
     - 37,165
     - not routed
     - 24,551 placed cells, 894.24 x 265.04 um
   * - ``top-g8``
     - top
     - global route (three rounds), north repeaters in three strips
     - -68.3 at placement, -158.1 at global route
     - -1,896, -2,247
     - not timed
     - 2,616
     - not routed
     - 25,561 placed cells, 894.24 x 265.04 um
   * - ``tile-r2``
     - tile
     - routed, GDS, views, sign-off run (the tile of ``tile-p2``)
     - -13.1
     - -100.4 (sign-off, SS)
     - +5.2 at FF
     - 0
     - 0
     - 36,754 cells, 5,774 um2, 65.8%
   * - ``tile-eco``
     - tile
     - ECO by threshold voltage on ``tile-r2`` (``7_eco``), GDS, views, sign-off: PASS
     - +7.4 (sign-off, output; +11.0 setup)
     - 0
     - +3.9
     - 0
     - 0
     - 36,754 cells, 5,774 um2, 65.8%
   * - ``top-r1``
     - top
     - clock tree and global route with repair, on interim views of the routed tile
     - +0.3 placed, -109.7 at global route after repair
     - 0 placed, -5,266 after repair
     - +5.2 at global route
     - 2,275
     - not routed
     - 25,699 placed cells, 894.24 x 265.04 um
   * - ``top-r2``
     - top
     - to GDS on the routed tile's views, detailed route bounded to one pass; sign-off stopped
     - -58.3 at global route after repair, -152.9 after detailed route and extraction
     - -2,153, -29,236
     - +0.3 at global route, -16.6 after extraction
     - 2,249
     - 28,685 router violations
     - 28,799 cells without fill and taps, 894.24 x 265.04 um
   * - ``levels-r2``
     - both
     - flat timing and SLVT share on the routed top (one pass) and ``7_eco``
     - -227.6 at SS
     - -380,372
     - -2.1 at SS, -16.6 at FF
     - n/a
     - n/a
     - insertion 762.4 ps, skew 183.6 ps; SLVT 11.25%
   * - ``power-r2``
     - both
     - power of the three workloads, both levels extracted
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 163.1 mW full; idle 5.0%, partial 32.0%
   * - ``power-d1``
     - both
     - power of the three workloads on development netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - idle 5.9%, partial 35.5% of full load
   * - ``levels-d1``
     - both
     - flat timing on the top after its tree (estimated wires) and the routed tile
     - -115.0 at SS
     - -121,180
     - -11.0 at FF
     - n/a
     - n/a
     - insertion 678.2 ps, skew 159.8 ps
   * - ``tile-r3``
     - tile
     - rebuilt from a clean checkout: routed, ECO, GDS, views, sign-off: PASS
     - +7.4 (sign-off, output; +11.0 setup)
     - 0
     - +3.9
     - 0
     - 0
     - 36,754 cells, 5,774 um2, 65.8%
   * - ``top-r3``
     - top
     - to GDS on the clocked tile's views, two detailed-route passes, ECO on the routed tile's
       views; sign-off run not ended when the round closed
     - -13.4 placed, -115.9 at global route after repair, -175.4 routed, -101.2 after the ECO
     - -108, -6,399, -38,322, -6,399
     - -0.01 at global route, -33.2 after the ECO
     - 2,222
     - 3,604 router violations
     - 27,675 cells without fill and taps, 894.24 x 265.04 um
   * - ``levels-r3``
     - both
     - flat timing and SLVT share on the top's ``7_eco`` and the tile's ``7_eco``
     - -134.5 at SS
     - -225,234
     - -2.7 at SS, -42.7 at FF
     - n/a
     - n/a
     - insertion 757.8 ps, skew 185.9 ps; SLVT 12.02%
   * - ``power-r3``
     - both
     - power of the three workloads, both levels extracted
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 165.1 mW full; idle 5.0%, partial 32.0%
   * - ``top-r4``
     - top
     - on the routed tile's views: stock tree and hand-built trunk to global route, the trunk
       to GDS with two detailed-route passes and its ECO; sign-off run
     - +0.08 placed; at global route after repair -81.7 (stock), -77.3 (trunk); -117.1 routed
       and after the ECO
     - 0, -1,481 (stock), -15,580 (trunk), -18,953, -5,020
     - -0.84 (stock), -8.5 (trunk) at global route; -32.3 after the ECO
     - 2,296 (stock), 2,272 (trunk)
     - 3,218 router violations
     - 28,116 cells without fill and taps
   * - ``levels-r4``
     - both
     - flat timing and SLVT share on the top's ``7_eco`` of ``top-r4`` and the tile's ``7_eco``
     - -151.4 at SS
     - -258,387
     - +13.5 at SS, +6.4 at FF
     - n/a
     - n/a
     - insertion 598.0 ps, skew 142.5 ps; SLVT 12.15%
   * - ``power-r4``
     - both
     - power of the three workloads on ``top-r4`` and ``tile-r3``, both levels extracted
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 164.1 mW full; idle 4.7%, partial 31.4%
   * - ``top-r5``
     - top
     - on the routed tile's views: M7 open over the tiles at global route, M7 straps 5.4 um
       apart, top registers on the trunk's last level; to GDS with six detailed-route passes
       and its ECO; sign-off run
     - +0.08 placed; -48.9 after the tree; -65.7 at global route after repair; -143.0 routed,
       -113.7 after the ECO
     - 0, -1,222, -735, -30,765, -4,990
     - +9.66 after the tree; +2.46 at global route; +0.82 after the ECO
     - 1,475
     - 1,233 router violations
     - 27,057 cells without fill and taps
   * - ``levels-r5``
     - both
     - flat timing and SLVT share on the top's ``7_eco`` of ``top-r5`` and the tile's ``7_eco``
     - -166.9 at SS
     - -247,304
     - +13.5 at SS, +0.8 at FF
     - n/a
     - n/a
     - insertion 647.8 ps, skew 145.8 ps; SLVT 12.11%
   * - ``power-r5``
     - both
     - power of the three workloads on ``top-r5`` and ``tile-r3``, both levels extracted
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 164.7 mW full; idle 4.5%, partial 31.2%
   * - ``tile-r4``
     - tile
     - rebuilt from RTL on a new machine, views with edge-pin windows; sign-off run
     - +8.25 after the ECO, extracted
     - 0
     - +1.72
     - n/a
     - 0 router violations
     - as ``tile-r3``
   * - ``top-r6``
     - top
     - on the views of ``tile-r4``; stopped in the first detailed-route pass
     - -49.8 after the tree; -96.8 at global route after repair
     - -1,254, -2,804
     - +10.64 after the tree; -11.7 at global route
     - 13,392
     - not reached (48,754 at 30% of the first pass)
     - 26,940 cells at global route
   * - ``tile-r5``
     - tile
     - routed, GDS, views, sign-off run (rebuilt on a new machine; LEF with short edge pins, then windows of two pitches)
     - +8.25
     - 0
     - +1.72
     - 0
     - 0
     - as ``tile-r3``
   * - ``top-r7``
     - top
     - on the views of ``tile-r5`` (windows of one pitch); stopped after four detailed-route passes
     - -92.5 at global route after repair
     - -2,311
     - -0.82 at global route
     - 1,526
     - 16,801 after four passes (16,684 at the tiles' edges)
     - 26,659 cells at global route
   * - ``top-r8``
     - top
     - windows of two pitches and an M3/M5 band at the tiles' edges; stopped after two detailed-route passes
     - -89.5 at global route after repair
     - -948
     - -17.7 at global route
     - 1,599
     - 4,308 after two passes
     - 26,651 cells at global route
   * - ``top-r9``
     - top
     - windows of two pitches; routed (eight passes), finish, ECO, GDS, sign-off run
     - -99.7 after the ECO (-56.4 at global route)
     - -3,923
     - -0.00 after the ECO (+3.97 at global route)
     - 1,326
     - 538 router violations
     - 26,671 cells at global route
   * - ``top-r10``
     - top
     - routing ECO on ``top-r9`` with slew and setup repair (timed without wire on changed nets); 21 detailed-route passes, GDS; not signed off
     - -762.1 extracted
     - -32,948
     - +1.72
     - n/a
     - 182 router violations
     - 26,671 cells and 369 ECO buffers
   * - ``top-r11``
     - top
     - routing ECO on ``top-r9`` without slew and setup repair; 21 detailed-route passes, GDS; full sign-off: 24 items pass, drc and clocks pass but for their stale pending rows; routing, lvs, slack and electrical open
     - -86.6 extracted
     - -4,195
     - +2.82
     - n/a
     - 213 router violations
     - 26,671 cells and 15 ECO buffers
   * - ``top-r12``
     - top
     - link repeater ECO on ``top-r11``: 1,200 buffers on 380 chains, every segment over 100 um split; 11 detailed-route passes, extracted; not kept
     - -1,631.7 extracted
     - -67,934
     - -0.32
     - 686 (incremental global route)
     - 588 router violations
     - 1,200 buffers added
   * - ``top-r13``
     - top
     - link repeater ECO on ``top-r11``: 495 buffers on band segments of 342 chains, segments at tile pins left alone; 17 detailed-route passes, extracted; not adopted
     - -93.3 extracted
     - -2,857
     - -0.63
     - 0 (incremental global route)
     - 149 router violations
     - 495 buffers added
   * - ``levels-r7``
     - both
     - flat timing and SLVT share on the top's ``8_eco_route`` of ``top-r11`` and the tile's ``7_eco``
     - -136.3 at SS
     - -243,891
     - +13.5 at SS, +2.8 at FF
     - n/a
     - n/a
     - insertion 595.3 ps, skew 134.9 ps; SLVT 12.09%
   * - ``power-r6``
     - both
     - power of the three workloads on ``top-r11`` and ``tile-r3``, both levels extracted
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 164.3 mW full; idle 4.5%, partial 31.2%
   * - ``tile-r6``
     - tile
     - with the link registers: routed, ECO, views, sign-off run (FAIL on hold, slew, IR and the bench)
     - +8.09 after the ECO, extracted
     - 0
     - -10.51 (sign-off -4.8 at FF)
     - n/a
     - 0 router violations
     - 40,741 cells, 103.896 x 100.440 um, 66%
   * - ``top-r14``
     - top
     - on the tile of ``tile-r6``: routed, ECO by threshold voltage (routing ECO stopped)
     - -41.14 after the ECO, extracted (-58.05 at finish)
     - -2,013
     - -1.35 at FF
     - 1,545 after repair
     - 573 router violations
     - 939.17 x 270.44 um, 26,248 placed cells
   * - ``tile-r7``
     - tile
     - ``7_eco`` with the fixes for ``tile-r6``'s misses; sign-off FAIL (hold, ir; electrical open)
     - +8.11 after the ECO, extracted (+7.3 at sign-off)
     - 0
     - +1.41 (-0.46 at FF at sign-off)
     - 0
     - 0
     - 103.896 x 100.440 um, 40,343 routed cells
   * - ``tile-r8``
     - tile
     - ECO ``8_eco_repair`` on ``tile-r7``: repaired, detailed route stopped in its retry after DRT-1231
     - +8.11 after the repair, extracted parasitics kept
     - 0
     - +5.21
     - 0
     - 627 after the second pass; 11,845 after the retry's first
     - 16 cells changed
   * - ``top-r15``
     - top
     - on the routed views of ``tile-r6``: tree and global route (detailed route stopped in its second pass)
     - -5.24 at global route, estimated
     - -10
     - +5.25
     - 1,506 after repair
     - 32,378 after the first pass
     - 939.17 x 270.44 um, 26,140 placed cells
   * - ``tile-r9``
     - tile
     - ``7_eco`` with M5 pairs 5.4 um apart and slew and hold margins at global route; sign-off PASS
     - +8.09 after the ECO, extracted (+5.0 at sign-off)
     - 0
     - +3.13 (+3.1 at FF at sign-off)
     - 0
     - 0
     - 103.896 x 100.440 um, 40,173 routed cells
   * - ``top-r16``
     - top
     - on the views of ``tile-r7``: detailed route bounded to its first pass, finish; sign-off FAIL
     - -78.47 at finish, extracted (-92.9 at sign-off; -11.80 at global route)
     - -1,622
     - -12.62 at finish (-6.6 at FF at sign-off)
     - 1,543 after repair
     - 32,097 after the first pass
     - 939.17 x 270.44 um, 26,359 placed cells
   * - ``top-r18``
     - top
     - ``top-r16`` with the supply stack pads on the tracks, on the views of ``tile-r9``: first pass of detailed route, finish, ECO by threshold voltage, routing ECO with 41 passes (``8_eco_route``); sign-off FAIL
     - -19.38 after the routing ECO, extracted (-12.5 at sign-off; -11.09 at global route)
     - -147.5
     - +8.99 after the routing ECO (hold passes at sign-off)
     - 1,534 after repair
     - 28,601 after the first pass, 157 after the routing ECO; 42,513 ``V4.S.1-2-3`` in sign-off's drc
     - 939.17 x 270.44 um, 26,311 placed cells
   * - ``tile-r10``
     - tile
     - the tile of ``tile-r9`` rebuilt from a clean checkout on a new machine, to ``7_eco`` and its views; sign-off PASS; its Liberty views differ from the released ones
     - +8.08 at ``7_eco``, extracted (+4.8 at sign-off, at an output)
     - n/a
     - +1.89 at FF (sign-off)
     - n/a
     - 0 after 7 passes
     - 103.896 x 100.440 um, 40,173 cells
   * - ``top-r19``
     - top
     - the BIST status RTL and the supply stacks with on-track M3 and M6 pads, from a clean checkout with the flow's defaults, on the released views of ``tile-r9``: first pass of detailed route, finish, ECO by threshold voltage, routing ECO with 7 passes (``8_eco_route``); sign-off FAIL
     - -13.3 at sign-off (-9.18 after the routing ECO, extracted; +4.12 at ``7_eco``; -0.86 at global route)
     - -118.0 after the routing ECO
     - -5.1 at FF at sign-off (-8.77 after the routing ECO)
     - 1,469 after repair
     - 29,245 after the first pass, 615 after the routing ECO; ``drc`` 40 markers, no V4
     - 939.17 x 270.44 um, 25,672 placed cells
   * - ``levels-r8``
     - both
     - flat timing and SLVT share on the top's ``8_eco_route`` of ``top-r18`` and the tile's ``7_eco`` of ``tile-r9``
     - -99.8 at SS
     - -32,630
     - +4.8 at SS, -2.3 at FF
     - n/a
     - n/a
     - insertion 611.3 ps, skew 151.7 ps; SLVT 9.87%
   * - ``power-r7``
     - both
     - power of the three workloads on ``top-r18`` and ``tile-r9``, extracted, at TT
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - full load 177.0 mW of standard cells; idle 4.1%, partial 33.1%
   * - ``levels-r9``
     - both
     - flat timing and SLVT share on the top's ``8_eco_route`` of ``top-r19`` and the tile's ``7_eco`` of ``tile-r10``
     - -102.1 at SS
     - -31,273
     - +3.1 at SS, -13.0 at FF
     - n/a
     - n/a
     - insertion 628.8 ps, skew 167.3 ps; SLVT 9.79%
   * - ``power-r8``
     - both
     - power of the three workloads on ``top-r19`` and ``tile-r10``, extracted, at TT
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - full load 177.1 mW of standard cells; idle 4.1%, partial 33.1%
   * - ``top-r20``
     - top
     - second round of the routing ECO on ``top-r19``'s ``8_eco_route`` (``9_eco_reroute``): gates of tiles 4 to 7 in LVT, 14 slew drivers in SLVT, hold repair and 4 pin buffers, 1,868 nets routed again; stopped in its 24th pass of 41 on DRT-1231 at a tile pin, no database
     - -1.76 after the round's repair (changed nets without wire; -9.18 before it)
     - -1.76
     - +5.04 at FF after the round's repair (-8.77 before it)
     - n/a
     - 4,336 after its first pass, 179 after its 23rd
     - 26,852 cells kept, 177 changed
   * - ``top-r21``
     - top
     - the second round of ``top-r20`` again on ``top-r19``'s ``8_eco_route``, its detailed route ended after its 23rd pass (``TOP_REROUTE_END_ITER=22``); repeated ``top-r20`` exactly to that pass; not signed off
     - -19.42 after the round, extracted, on one endpoint (the next +0.5)
     - -19.42
     - +3.25 at FF after the round, extracted
     - n/a
     - 179 after the round (157 at the tiles' east and west edges)
     - 26,852 cells kept, 177 changed
   * - ``levels-r10``
     - both
     - flat timing and SLVT share on the top's ``9_eco_reroute`` of ``top-r21`` and the tile's ``7_eco`` of ``tile-r10``
     - -99.4 at SS
     - -28,588
     - +8.1 at SS, +0.5 at FF
     - n/a
     - n/a
     - insertion 629.1 ps, skew 157.0 ps; SLVT 9.78%
   * - ``power-r9``
     - both
     - power of the three workloads on ``top-r21`` and ``tile-r10``, extracted, at TT
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - full load 177.2 mW of standard cells; idle 4.1%, partial 33.1%
   * - ``top-r22a``
     - top
     - ECO by threshold voltage alone on ``top-r21``'s ``9_eco_reroute`` (no clock cell swapped, 5 ps margin); a variant, its sign-off stopped after its first groups
     - +3.53 in the flow's timing
     - 0
     - +3.25 at FF in the flow's timing
     - n/a
     - 179 (wires of ``top-r21``)
     - 54 cells to SLVT
   * - ``top-r22b``
     - top
     - the gates of tiles 6 and 7 in RVT, then the ECO by threshold voltage, on ``top-r21``'s ``9_eco_reroute``; a variant, not signed off
     - -7.92 in the flow's timing
     - n/a
     - +3.23 at FF in the flow's timing
     - n/a
     - 179 (wires of ``top-r21``)
     - 73 cells to SLVT; flat skew 146.1 ps, flat hold -1.0 ps at FF
   * - ``top-r22``
     - top
     - ``clock_trunk_2_6`` in LVT (``10_clock_vt``), then the ECO by threshold voltage with a 5 ps margin (``11_eco_vt``), on ``top-r21``'s ``9_eco_reroute``; sign-off FAIL, 22 passed
     - -12.1 at sign-off (+5.06 in the flow's timing)
     - -31.7 at sign-off
     - +3.2 at FF at sign-off
     - n/a
     - 179 (199 markers and 26 shorts in sign-off's ``routing``)
     - 27 cells to SLVT
   * - ``top-r22c``
     - top
     - ``top-r22``'s ``10_clock_vt`` with the ECO by threshold voltage at a 25 ps margin; a study, sign-off's ``slack`` and ``electrical`` groups only
     - -6.4 at sign-off's ``slack`` group, 1 endpoint (+11.28 in the flow's timing)
     - n/a
     - +3.2 at FF at sign-off's ``slack`` group
     - n/a
     - 179 (wires of ``top-r21``)
     - 348 cells to SLVT
   * - ``levels-r11``
     - both
     - flat timing and SLVT share on the top's ``11_eco_vt`` of ``top-r22`` and the tile's ``7_eco`` of ``tile-r10``
     - -99.3 at SS
     - -25,714
     - +8.1 at SS, +1.6 at FF
     - n/a
     - n/a
     - insertion 629.1 ps, skew 149.3 ps; SLVT 9.79%
   * - ``power-r10``
     - both
     - power of the three workloads on ``top-r22`` and ``tile-r10``, extracted, at TT
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - full load 177.2 mW of standard cells; idle 4.1%, partial 33.1%
   * - ``top-r23``
     - top
     - the ECO by threshold voltage with a 25 ps margin (``11_eco_vt``) on ``top-r22``'s ``10_clock_vt``; sign-off OPEN, 23 passed
     - -6.4 at sign-off, 1 endpoint (+11.28 in the flow's timing)
     - -6.4 at sign-off
     - +3.2 at FF at sign-off
     - n/a
     - 179 (199 markers and 26 shorts in sign-off's ``routing``; wires of ``top-r21``)
     - 348 cells to SLVT
   * - ``levels-r12``
     - both
     - flat timing and SLVT share on the top's ``11_eco_vt`` of ``top-r23`` and the tile's ``7_eco`` of ``tile-r10``
     - -86.8 at SS
     - -14,505
     - +8.1 at SS, -0.1 at FF
     - n/a
     - n/a
     - insertion 629.1 ps, skew 149.3 ps; SLVT 9.88%
   * - ``power-r11``
     - both
     - power of the three workloads on ``top-r23`` and ``tile-r10``, extracted, at TT
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - full load 177.5 mW of standard cells; idle 4.1%, partial 33.1%
   * - ``tile-r11``
     - tile
     - the tile of ``tile-r10`` rebuilt from a clean checkout on a new machine, to ``7_eco`` and its views; sign-off PASS; its Liberty views differ from the released ones
     - +8.04 at ``7_eco``, extracted (+4.0 at sign-off, at an output)
     - n/a
     - +2.09 at FF (sign-off)
     - n/a
     - 0 after 7 passes
     - 103.896 x 100.440 um, 40,173 cells
   * - ``top-r24a``
     - top
     - from a clean checkout: the trunk nets to tiles 2 and 3 on their own guides, the trunk kept and tile outputs split in the routing ECO; first round (``8_eco_route``) done, second round stopped after 2 of 41 passes
     - -6.31 at ``8_eco_route``, extracted (flow's timing)
     - n/a
     - -1.16 at FF at ``8_eco_route`` (flow's timing)
     - 1,469 after repair (as ``top-r19``)
     - 648 after the first round's 7 passes
     - 110 tile outputs split; flat insertion 616.0 ps, skew 155.1 ps
   * - ``top-r24``
     - top
     - as ``top-r24a`` with the trunk's nine nets at twice the width and spacing, to ``7_eco``; routing ECO started
     - +5.04 at ``7_eco``, extracted (flow's timing)
     - n/a
     - -7.10 at FF at ``7_eco`` (flow's timing)
     - 1,469 after repair
     - 32,904 after the detailed route's first pass
     - 342 cells to SLVT; flat insertion 589.6 ps, skew 146.8 ps at ``7_eco``

Records
-------

- ``tile-synthesis.rst``: runs ``tile-s1`` and ``tile-s2``, the reorder depth.
- ``tile-placement.rst``: run ``tile-p1``.
- ``top-first-route.rst``: run ``top-g1``.
- ``top-congestion.rst``: runs ``top-g2`` and ``top-g3``, with ``top-g3-congestion.png`` and
  ``top-g3-place.png``.
- ``bench.rst``: the bench, coverage and mutation runs on the RTL.
- ``tile-pins.rst``: run ``tile-p2``, with ``tile-p2.png``.
- ``top-split-pins.rst``: run ``top-g4``, with ``top-g4-congestion.png`` and ``top-g4-place.png``.
- ``top-g5.rst``: run ``top-g5``, with ``top-g5-congestion.png`` and ``top-g5-place.png``.
- ``tile-route.rst``: run ``tile-r1``, with ``tile-r1.png``.
- ``top-hresetn.rst``: run ``top-g6``.
- ``top-g7.rst``: run ``top-g7``, with ``top-g7-congestion.png`` and ``top-g7-place.png``.
- ``top-g8.rst``: run ``top-g8``, with ``top-g8-congestion.png`` and ``top-g8-place.png``.
- ``tile-r2.rst``: run ``tile-r2`` and its sign-off run, with ``tile-r2.png``.
- ``power-d1.rst``: run ``power-d1``.
- ``levels-d1.rst``: run ``levels-d1``.
- ``top-r1.rst``: run ``top-r1``.
- ``tile-eco.rst``: the tile's ECO (``7_eco``) and its sign-off run.
- ``top-clock-trials.rst``: trials of the top's clock tree on the placed tops of ``top-r2`` and
  ``top-r3``.
- ``top-r2.rst``: run ``top-r2``, the top's first pass to GDS, with ``top-r2.png`` and the
  console lines of its stopped sign-off run in ``top-r2-signoff.txt``.
- ``levels-r2.rst``: run ``levels-r2``.
- ``power-r2.rst``: run ``power-r2``.
- ``top-r2-checks.rst``: single sign-off items (structure, equiv, rtl, lvs) and the trial of
  the top's ECO by threshold voltage on the layout of ``top-r2``.
- ``tile-clock-trials.rst``: trials of the tile's clock tree on the placed tile of ``tile-r3``.
- ``tile-r3.rst``: run ``tile-r3``, the tile rebuilt, and its sign-off run.
- ``top-r3.rst``: run ``top-r3``, the top to GDS with two detailed-route passes, its ECO and its
  sign-off run.
- ``levels-r3.rst``: run ``levels-r3``.
- ``power-r3.rst``: run ``power-r3``.
- ``top-r4.rst``: run ``top-r4``, the top on the routed tile's views, stock tree against trunk to
  global route, the trunk to GDS, its ECO and sign-off run, with ``top-r4.png``.
- ``levels-r4.rst``: run ``levels-r4``.
- ``power-r4.rst``: run ``power-r4``.
- ``top-r5.rst``: run ``top-r5``, the top to GDS with M7 open over the tiles at global route,
  denser M7 straps and the top registers on the trunk's last level, its ECO and sign-off run,
  with ``top-r5.png``.
- ``levels-r5.rst``: run ``levels-r5``.
- ``power-r5.rst``: run ``power-r5``.
- ``tile-r4.rst``: run ``tile-r4``, the tile rebuilt on a new machine, its views released, and its
  sign-off run.
- ``top-r6.rst``: run ``top-r6``, the top on the views of ``tile-r4`` to its first detailed-route
  pass.
- ``tile-r5.rst``: run ``tile-r5``, the tile rebuilt on a new machine with short edge pins in
  its LEF, its sign-off run, and its abstract written again with windows of two pitches.
- ``top-r7.rst``: run ``top-r7``, the study that traced ``top-r6``'s overflow to the long edge
  pins, and the top on short pins with windows of one pitch to its fourth detailed-route pass.
- ``top-r8.rst``: runs ``top-r8`` and ``top-r9``, windows of two pitches with and without a band
  of M3 and M5 at the tiles' edges; ``top-r9`` to GDS, its ECO and sign-off run, with
  ``top-r9.png``.
- ``top-r10.rst``: runs ``top-r10`` and ``top-r11``, the routing ECO on ``top-r9``'s layout, the
  study of the tile clock pins, and ``top-r11``'s sign-off items, with ``top-r11.png``, and its full sign-off
  (``top-r11-signoff-full.txt``).
- ``top-r12.rst``: runs ``top-r12`` and ``top-r13``, the link repeater ECO on ``top-r11``'s layout.
- ``levels-r7.rst``: run ``levels-r7`` (flat timing on ``top-r11``).
- ``power-r6.rst``: run ``power-r6`` (power on ``top-r11``).
- ``tile-r6.rst``: run ``tile-r6``, the tile with the link registers, its sign-off run
  (``tile-r6-signoff.txt``) and the flow's fixes that followed.
- ``top-r14.rst``: run ``top-r14``, the top on the tile with link registers, to its ECO by
  threshold voltage.
- ``tile-r7.rst``: run ``tile-r7``, the tile with the fixes for ``tile-r6``'s misses, and its
  sign-off run (``tile-r7-signoff.txt``).
- ``tile-r8.rst``: run ``tile-r8``, the slew and hold ECO on the routed tile.
- ``top-r15.rst``: run ``top-r15``, the top's tree on the routed tile's views, to global route,
  with ``top-r15-congestion.png``.
- ``tile-r9.rst``: run ``tile-r9``, the tile's sign-off pass with the link registers, its
  sign-off run (``tile-r9-signoff.txt``) and routed layout (``tile-r9.png``).
- ``top-r16.rst``: run ``top-r16``, the top's first sign-off on the link-register RTL, with its
  detailed route bounded to the first pass (``top-r16-signoff.txt``, ``top-r16.png``).
- ``top-r18.rst``: run ``top-r18``, the supply stack pads on the routing tracks, to the detailed
  route's first pass, then through the routing ECO and sign-off (``top-r18-signoff.txt``,
  ``top-r18.png``).
- ``levels-r8.rst``: run ``levels-r8`` (flat timing on ``top-r18``).
- ``power-r7.rst``: run ``power-r7`` (power on ``top-r18``).
- ``top-r19.rst``: run ``top-r19``, the top from a clean checkout with the flow's defaults, the
  BIST status RTL and the supply stacks' V4 cut pitch, through its routing ECO and sign-off
  (``top-r19-signoff.txt``, ``top-r19.png``).
- ``tile-r10.rst``: run ``tile-r10``, the tile rebuilt from a clean checkout, its sign-off run
  (``tile-r10-signoff.txt``) and its release check.
- ``levels-r9.rst``: run ``levels-r9`` (flat timing on ``top-r19``).
- ``top-r20.rst``: run ``top-r20``, the second round of the routing ECO on ``top-r19``.
- ``power-r8.rst``: run ``power-r8`` (power on ``top-r19``).
- ``top-r21.rst``: run ``top-r21``, the second round of the routing ECO ended after its 23rd
  pass, with the project's own scripts on it (``top-r21.png``).
- ``levels-r10.rst``: run ``levels-r10`` (flat timing on ``top-r21``).
- ``power-r9.rst``: run ``power-r9`` (power on ``top-r21``).
- ``top-r22.rst``: runs ``top-r22a``, ``top-r22b``, ``top-r22`` and ``top-r22c``, the clock
  flavour and threshold-voltage ECO on ``top-r21``'s layout, the top's last stages, with
  ``top-r22``'s sign-off (``top-r22-signoff.txt``).
- ``levels-r11.rst``: run ``levels-r11`` (flat timing on ``top-r22``).
- ``power-r10.rst``: run ``power-r10`` (power on ``top-r22``).
- ``top-r23.rst``: run ``top-r23``, the ECO by threshold voltage at a 25 ps margin, the top's
  last stage, with its sign-off (``top-r23-signoff.txt``), and the clock of tiles 2 and 3 with
  the stage written to route its trunk nets again.
- ``levels-r12.rst``: run ``levels-r12`` (flat timing on ``top-r23``).
- ``power-r11.rst``: run ``power-r11`` (power on ``top-r23``).
- ``tile-r11.rst``: run ``tile-r11``, the tile rebuilt from a clean checkout again, its sign-off
  and release check.
- ``top-r24.rst``: runs ``top-r24a`` and ``top-r24``, the clock trunk on its own guides and wider
  wires, the slew buffers at tile outputs and the routing ECO's resume from its snapshots.
