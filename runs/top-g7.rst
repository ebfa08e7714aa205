Top: link wires estimated on their layers, a 64 um north band
============================================================

Run ``top-g7`` (``make top-grt``, commit after ``0f497b1``) placed and globally routed the top
on the abstract of ``tile-p2`` with three changes from ``top-g6``.

Wire estimate. Every failing path of ``top-g6`` at placement was a stage-3 or return-1 link:
217 ps from the tile's clock to its pin, two ``BUFx12f`` repeaters of about 115 ps each, and
193.6 ps of wire, against 240 ps that the tile budgets leave to the top. The placement estimate
used the platform's signal wire of 32 ohm/um, fitted to blocks routed on M2 and M3, while the
links are planned in the bands and channels on M4 to M7 (20 ohm/um on M4 and M5, 12 on M6 and
M7). ``flow/top/open.tcl`` now estimates signal wires on M4 and M5, and placement repairs
against that.

Layer assignment. ``flow/top/grt.tcl`` routes with ``-resistance_aware``, so that long nets
keep to the low-resistance layers where there is room, which the estimate assumes.

North band. The band was raised from 52 to 64 um (outline 894.24 x 265.04 um). At the cut
between tiles 3 and 4, 1,320 link wires leave north and 1,112 south (counted from the tile's pin
split). On M4 and M6 the 52 um band has 1,898 tracks, so the north wires need 70% of them, the
plan's ceiling; the 64 um band has 2,336 and needs 57%.

From the logs::

    worst slack max -35.55
    tns max -527.49
    placed cells of the top: 24551, of them repeaters: 10304
    Total         23725983       5097699           21.49%            16 / 15 / 37165

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-g6``
     - ``top-g7``
   * - WNS / TNS at placement, estimate on M4 and M5 (ps)
     - not measured
     - -35.6 / -527
   * - WNS / TNS at placement, the platform's estimate (ps)
     - -65.2 / -4,604
     - -91.7 / -9,634
   * - WNS / TNS at global route, three rounds (ps)
     - not run
     - -110.0 / -2,546
   * - total overflow at global route, three rounds
     - 37,861 (``top-g5``)
     - 37,165
   * - overflow M2 / M3 / M4 / M5 / M6 / M7
     - 5,900 / 888 / 18,639 / 428 / 11,673 / 333 (``top-g5``)
     - 7,824 / 910 / 16,376 / 467 / 11,256 / 332
   * - placed top cells (repeaters)
     - 26,150 (11,905)
     - 24,551 (10,304)

The placement figure meets the -47 ps asked with the estimate on the links' layers, and misses
it with the platform's estimate, against which this placement was not repaired. Global route
is the judge of which estimate holds. After three rounds its worst paths are no longer the
long links (stage-3 -39.9 ps, return-1 -33.5 ps) but a scan output of tile 1 (-110.0 ps, the
port budget then 40% of the cycle), the hash from ``cfg_ctrl`` to tiles 0 and 7 (-97.6 ps,
267 ps of wire through ``repair_design``'s buffers) and stage-2 links from tile 3 to tile 1
(-95.9 ps, one repeater and 200 ps of wire).

The taller band removed little overflow. The horizontal overflow now lies in a strip 30 to
40 um above the tile tops, at the upper edge of the band's red region in
``top-g7-congestion.png``, and over tiles 2 to 5, where stage-2 links cut across the tiles
(7,170 net-gcells). The top 20 um of the band stay below 60%. With three rounds of rip-up the
router does not spread the band's wires over its height; the routing stage after the clock tree
runs 50 rounds. The height stays at 64 um, which the track count needs at the plan's 70% with
margin for the repeater strip.

Not run: hold, the clock tree, detailed routing. The scan ports' budget in func and bist was
changed after this run from 40% to 20% of the cycle outside the block, since the ports carry
nothing while ``scan_en`` is 0.
