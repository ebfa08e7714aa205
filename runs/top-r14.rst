Top: rebuilt on the tile with link registers (run top-r14)
==========================================================

Run ``top-r14`` took the top from synthesis to its ECO by threshold voltage (``7_eco``) on a new
machine, on the views of the clocked tile of ``tile-r6`` through detailed route and on its routed
views at the ECO::

    make top-eco-route TILE_VIEWS=build/tile-cts-views TOP_ECO_VIEWS=build/monrovia_tile \
      TOP_ROUTE_THREADS=12 TOP_DROUTE_END_ITER=7 TOP_ECO_THREADS=12

The routing ECO (``8_eco_route``) was stopped after 42 minutes, before it ended, to land the
session; this run has no sign-off, no GDS of a last stage and no picture.

The outline grew with the tile to 939.17 x 270.44 um (``2_floorplan.log``). Figures from the logs::

    placed cells of the top: 26248, of them repeaters: 11762          (4_place.log)
    Total         25496472       5283092   20.72%   6 / 11 / 1545     (5_1_grt.log, after repair)
    worst slack max -27.73, worst slack min 6.78                       (5_1_grt.log, estimated)
    violations by pass: 32,609  3,373  2,346  745  668  631  590  573 (5_2_route.log, 12 threads)
    worst slack max -58.05, tns max -2479.77, worst slack min 2.72     (6_final.log, extracted, clocked-tile views)
    eco: 318 cells to SLVT                                             (7_eco.log, routed views)
    worst slack max -41.14, tns max -2012.75, worst slack min -1.35    (7_eco.log, extracted)

Detailed route took 3 h 12 min, beside the tile's own route and the bench runs. After the ECO the
worst setup is no longer on the links: the five worst endpoints are ``req_addr[8]`` of the tiles
(-41.1 ps), the requester port's input, and hold misses by 1.35 ps at two SRAM data pins at FF.
One stage-3 link, timed alone on ``6_final`` with the routed views, reads -35.5 ps: the tile's
clock-to-output of 357.6 ps, three ``BUFx8`` repeaters at about 172 ps each with 42 to 45 fF, and
74 ps of wire into the pin; the ECO then made such repeaters SLVT.

The cause of the port misses is the clock: the tree was built on the clocked tile's view, which
gives 247.0 ps from the tile's clock pin to its registers, while the routed tile's view gives
210.2 ps. The tree therefore puts the tile pins about 37 ps early, and at the ECO the tiles'
registers sit at 528 to 531 ps against a mean of 581.8 ps for the top's own registers at SS,
where ``top-r11`` had 523 and 530 ps. Every port input is timed from that mean, so each path into
a tile loses the difference. The fix is to build the top's tree on the routed tile's views, as
``top-r9`` did; a top started on the clocked tile's views must be rebuilt from its tree once
the routed views exist.

Not run: sign-off, flat timing, power, scan shift and the routing ECO's own figures.
