Top: short edge pins in the tile's LEF, global route back to top-r5's overflow (run top-r7)
==========================================================================================

Why the tile LEF of top-r6 closed the tiles' edge gcells
--------------------------------------------------------

Study on the clocked top of the tile LEF released at ``a548d01`` (the LEF of ``top-r6``: each
east and west link pin drawn along its own wire across the 2.16 um strip, with a window one
track pitch around it in the M4 and M6 obstruction and the tile's other metal in the windows
kept as obstruction). The top was built to ``4_cts`` on it with ``make top-cts
TILE_VIEWS=views/monrovia_tile``; its clock tree came out as on ``top-r6`` (setup -49.81 ps,
TNS -1,253.93 ps, hold +10.64 ps, 125 hold buffers). Variants of that LEF were written with
``flow/top/study/edge_pin_variants.py`` (``stub``: the pins cut back to the 70 nm of the pin
placement; ``noforeign``: the 2,181 obstruction rectangles inside the windows dropped; ``both``:
the two in turn), swapped in for the eight tiles, and globally routed with the top's layers and
adjustments and three rounds of rip-up, not timing-driven and not resistance-aware
(``flow/top/study/grt_variant.tcl``; the runs used an earlier copy of it with the same commands,
at 3 threads, and the variants it read were compared byte for byte with those that the committed
script writes). Total overflow after the three rounds:

.. list-table::
   :header-rows: 1

   * - tile LEF
     - pins placed by their centres
     - access points from pin access (as the flow)
   * - as released (long pins, metal kept)
     - 5,147
     - 16,410 (M4 5,652, M6 9,506)
   * - ``noforeign`` (long pins, no metal kept)
     - 5,285
     - 16,417 (M4 5,710, M6 9,467)
   * - ``stub`` (short pins, metal kept)
     - 5,338
     - 5,205 (M4 1,014, M6 3,482)
   * - ``both``
     - 5,015
     - not run

The routing resources that the global router counts hardly differ (M4 derated to 4,201,155
with the long pins and 4,198,277 with the short ones). The overflow comes with the long pins
once pin access gives their access points, and the metal kept in the windows does not change
it. The likely mechanism, not checked access point by access point: a long pin offers access
points along its whole length, up to 2.16 um inside the tile, and from there the pin's net finds
no horizontal track out past its neighbours. ``flow/tile/abstract.tcl`` now keeps the pins'
own 70 nm and their windows (run ``tile-r5``).

Inputs of the run
-----------------

The new abstract of the clocked tile (``make tile-cts-views``) was copied into
``views/monrovia_tile`` beside the released Liberty views of ``tile-r4``, and the top was
started on it while ``tile-r5`` routed::

    make top-route TILE_VIEWS=views/monrovia_tile TOP_ROUTE_THREADS=14 TOP_DROUTE_END_ITER=7

When ``tile-r5`` ended, its final views equalled those four files byte for byte (``make
tile-release`` then changed nothing), so ``top-r7`` ran on the released views of ``tile-r5``.

Global route
------------

From ``5_1_grt.log``, first route before repair::

    Total         24077378       5053161           20.99%             6 /  9 / 1614
    grt: routed: slow, tile registers (clk pin and 213.6646 ps inside): 533.1, 527.7, 542.1, 541.7, 550.3, 550.0, 537.5, 541.1
    worst slack max -193.90
    tns max -9747.49
    worst slack min 4.52

The overflow (1,614: M6 812, M3 225, M7 220, M5 213, M4 104, M2 40) is near ``top-r5``'s
(1,495) and a ninth of ``top-r6``'s (13,321).
