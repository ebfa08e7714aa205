Top: link repeater ECO on the layout of top-r11 (runs top-r12 and top-r13)
==========================================================================

Stage ``9_eco_links`` (``flow/top/eco_links.tcl``, ``make top-eco-links``) runs on the top's
routing ECO (``8_eco_route.odb`` with its extraction ``8_eco_route.spef``) and adds repeaters on
the link chains that miss setup or the slew limit. Both runs used the build folder of
``top-r11``, with every earlier stage skipped as unchanged::

    make top-eco-links TOP_BUILD=build/top-v1 TILE_VIEWS=build/lef-v1 TOP_ROUTE_THREADS=7 \
      TOP_DROUTE_END_ITER=7 TOP_ECO_THREADS=13

Neither run's layout is the top's last stage: ``TOP_FINAL`` stays ``8_eco_route`` (``top-r11``).

What the analysis before the runs found
---------------------------------------

Read from ``top-r11``'s extraction, on the worst setup path at SS (tile 6 to tile 2, stage 3,
-86.6 ps), whose chain has two repeaters over about 540 um:

- the tile's output drives 48.9 fF and 2,469 ohm of wire to the first repeater; its
  clock-to-output is 393 ps there, against 339 ps into 1.44 fF in the tile's view;
- the first repeater's input slew is 384 ps and it takes 151 ps; the second segment is 38.4 fF
  and 3,452 ohm, the last 42.9 fF and 2,335 ohm, with 66 ps in the last wire alone;
- the tile's input setup in its view is a single value (243 to 250 ps), not a table, so a
  sharper slew at the tile's input gains nothing there.

Wires of about 180 um between repeaters (``TOP_REPEATER_SPACING``) give slews of 300 to 400 ps,
which the repeaters turn into delay; the slew misses of ``electrical`` (118 at SS) are at the
inputs of the same repeaters. The top has rows only in the bank row and the north band's
repeater strips, none in the channels, so no buffer can stand beside a tile pin: the segment
from a pin to the band crosses a channel. At SS in functional mode 182 link endpoints miss
setup, all on stage-3 links (``s3`` and ``r1``), and 341 more are within 10 ps.

A trial of the stage with a margin of 25 ps and a slew bound of 300 ps chose 723 chains and
put 2,317 buffers on them; with three rounds against overflow, its incremental global route
stayed in maze routing for over half an hour (``grt::FastRouteCore::mazeRouteMSMD`` in a
debugger) and was stopped, as was a first start of ``top-r12`` with the same settings.

Run top-r12: every segment over 100 um split
--------------------------------------------

Settings: ``TOP_LINK_MARGIN=10``, ``TOP_LINK_SLEW=320``, ``TOP_LINK_SEGMENT=100``,
``TOP_LINK_BUFFER=BUFx12f_ASAP7_75t_SL``, ``TOP_LINK_REACH=0``, ``TOP_LINK_GRT_ITERATIONS=1``,
``TOP_LINK_ROUTE_END_ITER=10``, with the segments at tile pins split too (the script of commit
``2c9977c``, which had no ``TOP_LINK_PIN_SEGMENTS`` yet). From its log::

    worst slack max -86.56
    eco-links: 380 chains chosen, 280 by setup slack under 10 ps, 100 more by slew over 320 ps
    eco-links: 1200 buffers on 1200 segments of 380 chains
    eco-links: 1200 new cells, 2246 cells near them; 4424 nets to route (3224 of them lost their wires)
    [INFO GRT-0009] rerouting 2400 nets.
    Total overflow 686 (M3 112, M4 15, M5 111, M6 374, M7 74); wirelength of the rerouted nets 341,325 um

Legalising the 1,200 buffers moved none more than 4.8 um. The detailed router again ran the
whole top from its first pass, 69 minutes for 11 passes at 13 threads::

    pass          0      1      2    3    4    5    6    7    8    9   10
    violations 63,496  2,878  1,845  928  820  750  692  670  620  601  588

Extracted::

    eco-links: extracted: slow, 1870 top registers on clk, 504.5 to 556.7 ps, mean 528.5 ps
    worst slack max -1631.72
    tns max -67934.07
    worst slack min -0.32

The worst endpoints are ``gen_tile[5].tile/s3_in_flit[73]`` (-1,631.7 ps),
``gen_tile[1].tile/s2_in_flit[96]`` and ``gen_tile[1].tile/s3_in_flit[78]``. On the first, the
new buffers stand where planned, 58 to 74 um apart along the band, but the net from tile 1's
output pin to the first new buffer (18 um across and 55 um up the channel) reads 139.4 fF and
13.6 kohm, and the net from the last new buffer down to tile 5's pin 119.1 fF and 13.1 kohm:
routes of some 600 um. Over all 2,400 new or split nets, compared with their pins' straight
distance (a scratch script on the database and the SPEF):

- of 705 nets at a tile pin, 133 carry more than 2.5 times the capacitance of their straight
  path (median 0.26 fF/um, tenth decile 1.32 fF/um, worst 2.32 fF/um);
- of 1,695 nets between two cells in the band, 27 do (median 0.24 fF/um, worst 0.87).

The channels that a pin's net must cross are full at global route, so a net whose wires are
destroyed there is routed around them. The layout of ``top-r12`` is not kept as a stage; its
database was moved out of the build folder. The stage now splits segments at tile pins only
with ``TOP_LINK_PIN_SEGMENTS=1`` (off by default), and runs 16 detailed-route passes by default.

Run top-r13: band segments only
-------------------------------

The same command on the script of commit ``019051d``, whose defaults leave segments at tile pins
alone (``TOP_LINK_PIN_SEGMENTS=0``) and run 16 detailed-route passes
(``TOP_LINK_ROUTE_END_ITER=16``); the other settings as in ``top-r12``. From its log::

    eco-links: 380 chains chosen, 280 by setup slack under 10 ps, 100 more by slew over 320 ps
    eco-links: 495 buffers on 495 segments of 342 chains
    eco-links: 495 new cells, 1040 cells near them; 2032 nets to route (1537 of them lost their wires)
    [INFO GRT-0009] rerouting 990 nets.
    Total overflow 0; wirelength of the rerouted nets 87,922 um

The global route had no overflow and its 990 nets average 89 um, the length of their straight
paths. The detailed router ran the whole top again from its first pass, 74 minutes for 17
passes at 13 threads::

    pass          0      1    2    3    4    5    6    7    8    9   10   11   12   13   14   15   16
    violations 27,180 1,011  702  250  233  225  223  219  218  217  217  210  167  167  160  151  149

Extracted::

    eco-links: extracted: slow, 1870 top registers on clk, 505.2 to 564.4 ps, mean 531.4 ps
    eco-links: extracted: slow, tile registers (clk pin and 213.6646 ps inside): 524.2, 522.7, 512.3, 516.2, 526.9, 525.2, 520.6, 521.0
    worst slack max -93.27
    tns max -2857.36
    worst slack min -0.63

Against ``top-r11``: router violations 213 to 149 and setup TNS -4,195 to -2,857 ps, but the worst
setup -86.6 to -93.3 ps and hold +2.82 to -0.63 ps at FF (``counters.gen_counter[13]``'s scan
input, a path that the ECO did not touch; the detailed router routed the whole top again, the
clock nets among them, and tiles 4 and 5 are clocked about 3.6 ps later at SS). On the worst
path (tile 6 to tile 2) the middle segment was split as planned: 38.4 fF and 3,452 ohm became
24.9 fF and 1,933 ohm plus 16.9 fF and 2,340 ohm, yet the path arrives 6.9 ps later, since the
new buffer's delay outweighs what the shorter wires save. The segments at the pins, where the
tile's output drives 48.8 fF and the last repeater drives 42.2 fF into the tile, are unchanged.

``top-r13`` is not adopted: its worst setup and its hold are worse than ``top-r11``'s, and
sign-off was not run on it. Its layout stays in the build folder as ``9_eco_links``, which no
later stage reads. What it shows: at these lengths a third repeater on the band does not pay;
the loss is at the two segments that cross a channel to a tile's pin, which this stage cannot
reach without rows in the channels, and the pipeline registers that the plan keeps three
latency cycles for remain the fix that it names.
