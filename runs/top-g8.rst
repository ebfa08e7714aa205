Top: repeater strips at three heights in the north band
=======================================================

Run ``top-g8`` (``make top-grt``, commit ``5289971`` with the strips below) placed and globally
routed the top on the abstract of ``tile-p2``.

Cause. In ``top-g7`` the taller band removed almost no overflow. Every north link repeater stood
in one strip of rows 8 um above the tiles, so every wire between two repeaters ran near that
height. The band filled upwards from the strip and overflowed 30 to 40 um above the tiles,
while its upper 20 um stayed below 60%. Three rounds of rip-up did not move the wires, and 50
rounds on the tree's database had reduced the overflow by a fifth after five rounds and about
20 minutes, when that trial was stopped.

Fix. The band now has three strips of 16 rows (4.32 um), 8, 30 and 52 um above the tiles, and
each north link bit takes its repeaters to the strip given by its bit number modulo three
(``TOP_STRIP_Y`` in ``flow/top/top.mk``, ``flow/top/floorplan.tcl``, ``flow/top/links.tcl``). The
port buffers moved to the highest strip, nearest the requester pins.

From the logs::

    rows: bank row, 200 um of the south edge, north strips from 209.04 to 213.36, 231.04 to 235.36, 253.04 to 257.36 um
    link repeaters: 9704 (r1 2864, r2 1568, s2 2024, s3 3248)
    placed cells of the top: 25561, of them repeaters: 11310
    worst slack max -68.27
    Total         23697193       5032525           21.24%             9 / 11 / 2616

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-g7``
     - ``top-g8``
   * - total overflow at global route, three rounds
     - 37,165
     - 2,616
   * - overflow in the north band / channels / over tiles / bank row
     - 7,278 / 1,117 / 8,851 / 199
     - 5 / 1,379 / 782 / 364
   * - WNS / TNS at placement, estimate on M4 and M5 (ps)
     - -35.6 / -527
     - -68.3 / -1,896
   * - WNS / TNS at global route (ps)
     - -110.0 / -2,546
     - -158.1 / -2,247
   * - link repeaters, placed top cells
     - 8,512, 24,551
     - 9,704, 25,561

The band is clear. What remains is vertical, in the channels where the links climb into the band
(M3, M5 and M7), and where stage-2 links still cut across tiles 2 to 5 (``top-g8-congestion.png``).
The links now climb up to 52 um further, so they carry 1,192 more repeaters and placement's WNS
fell to -68.3 ps, which misses the -47 ps asked. The worst path at global route is not a link: it
is the hash from ``cfg_ctrl`` to tile 0 (-158.1 ps, 324 ps of wire to the outer tiles), which the
next commit gives a copy register beside each tile. Stage-2 links follow (-77.6 ps), then return-1
(-64.3 ps).

Not run: hold, the clock tree, detailed routing.
