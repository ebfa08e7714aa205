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
``flow/top/study/edge_pin_variants.py`` (``stub``: the pins cut back to 70 nm, the length that
the pin placement gives those on M6, while it gives those on M4 84 nm; ``noforeign``: the 2,181 obstruction rectangles inside the windows dropped; ``both``:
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
own length at the edge and their windows (run ``tile-r5``).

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

After repair (``5_1_grt.log``; the whole stage took 13 minutes, 17:05 to 17:18)::

    Total         24077378       5094086           21.16%             7 /  8 / 1526
    grt: repaired: slow, tile registers (clk pin and 213.6646 ps inside): 518.0, 512.6, 509.3, 509.2, 511.4, 510.6, 509.8, 513.4
    worst slack max -92.50
    tns max -2311.49
    worst slack min -0.82

654 slew buffers and 23 setup buffers, 467 cells resized, 2 hold buffers. The worst setup
endpoints are link inputs of the tiles (``gen_tile[7].tile/r1_in_flit[143]`` -92.5 ps,
``gen_tile[5].tile/s3_in_flit[146]`` -83.9 ps); ``top-r5`` read -65.7 ps here.

Detailed route, stopped after four passes
-----------------------------------------

At 14 threads (``5_2_route.log``; the per-pass reports ``5_2_route.drc.rpt-N.rpt``)::

    pass                  0       1       2       3
    violations        52,223  23,889  22,624  16,801
    minutes               16      19       7       5

``top-r5`` had 36,032 and 5,060 after its first two passes. After the fourth pass, 16,684 of the
16,801 lay within 3 um of a tile's east or west edge, nearly all between 0.1 um outside and
0.25 um inside it, and the rest of the die was down to 117. By kind, the edge held M4 spacing
(4,290) and shorts (3,110) between the top's metal and the tile, M6 the same (1,815 and 1,214),
and, among the top's own nets, end-of-line keep-out on M5 (2,334), V4 cut spacing (1,195) and
M5 end-of-line spacing and spacing (697 and 647). The run was stopped there, as it was not
converging at the edges.

Two causes can be read off the reports and the LEF:

- The spacing table of M4 and M6 wants 72 nm between any metal and metal wider than the minimum
  width (0.024 um on M4, 0.032 um on M6), and the obstruction's bands are wide. A window of one
  pitch leaves 48 nm (M4) or 64 nm (M6) between a pin's track and the band beside or beyond
  it, so each pin, and any metal of the top on it, stood in violation against the tile: for
  example ``Metal Spacing``, ``inst:gen_tile[0].tile net:r1_out_flit[1030]``, (110.196, 110.352)
  - (110.280, 110.400) on M4, the 48 nm between the tile's band at y = 4.368 um and the pin at
  4.416 um (tile coordinates).
- The top reached most pins with a via from M5 straight onto the 84 nm pin. The pins stand two
  M4 tracks apart, and the vias and the M5 wires between them collided with one another.

The next two runs, side by side, took windows of two pitches (96 nm on M4, 128 nm on M6), one
(``top-r8``) with a band of M3 and M5 obstruction 0.3 um wide along the tile's east and west
edges over the pins and their windows, so that the top would reach each pin along its own track
from the channel, and one (``top-r9``) without it (``runs/top-r8.rst``).
