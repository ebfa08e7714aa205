Top: routing ECO on the routed layout of top-r9 (runs top-r10 and top-r11)
==========================================================================

Run ``top-r10`` is the new ECO stage ``8_eco_route`` (``flow/top/eco_route.tcl``, ``make
top-eco-route``) on the database of ``top-r9`` after its ECO by threshold voltage
(``7_eco.odb`` with its extraction ``7_eco.spef``), in the same build folder; every earlier stage
was skipped as unchanged::

    make top-eco-route TOP_BUILD=build/top-v1 TILE_VIEWS=build/lef-v1 TOP_ROUTE_THREADS=7 \
      TOP_DROUTE_END_ITER=7 TOP_ECO_THREADS=12

At the time the stage always ran slew and setup repair, and chose each port's second
synchroniser buffer from its own timing; both are settings now (``TOP_ECO_REPAIR=1``,
``TOP_ECO_SYNC_CHAIN`` with two buffers a port give this run again).

It takes on the items that ``top-r9``'s sign-off left open and that an ECO on the routed
database can reach: the port reset synchronisers' clock (``clocks``), the slew misses at the
link repeaters (``electrical``), setup on the stage-3 links (``slack``), and the router's 538
remaining violations (``routing``, ``lvs``, ``drc``).

What the analysis before the run found
--------------------------------------

Measured on ``7_eco`` with its extraction, in scratch sessions of OpenROAD with the flow's
corner set-up (``flow/top/corners.tcl``):

- Worst setup between each pair of tiles at SS, and the count of failing endpoints: only the
  stage-3 pairs (tile i to tile i^4, about 441 um apart) fail, in both directions; the stage-2
  pairs pass by 6 to 23 ps and stage 1 by over 120 ps::

      5>1 -99.7 (20)   6>2 -86.5 (19)   2>6 -84.3 (15)   4>0 -65.2 (18)
      7>3 -54.9 (15)   1>5 -47.9 (12)   3>7 -45.9 (15)   0>4 -43.8 (6)

  Moving one tile's clock moves slack from one direction of a pair to the other. Solved as a
  system of difference constraints (setup at SS, hold at FF with 8 ps kept), the best any
  clock offsets can reach is -85.4 ps, bound by the pair 6 and 2, whose two directions are
  already even. The misses are in the links themselves: the tile's clock-to-output and input
  setup (about 340 and 240 ps at SS) leave about 330 ps, before uncertainty and skew, for some
  540 um of wire and repeaters.
- Each trunk buffer and tile clock gate was swapped in turn to LVT and RVT (same footprint and
  pins, so no wire changes) and the tile pins' arrivals read again. Within the insertion that
  the latest tile already has and with hold at FF unchanged, the best set is
  ``clock_trunk_2_0``, ``gen_tile_gate[0]`` and ``gen_tile_gate[1]`` in LVT: tiles 0 and 1
  about 19 ps later at SS, the tile pins' spread 19.5 to 11.6 ps, the worst stage-3 setup
  -99.7 to -86.6 ps by this model. These three are the default ``TOP_ECO_CLOCK_VT``.
- The port reset synchronisers (two registers a port, under each port's pins on the north
  edge) hang on two leaf nets of the tree, each one ``BUFx8`` driving four ports' registers
  over about 190 um: port 4's registers were clocked 74 ps before the mean of all registers,
  and port 7's, at the far end, saw a clock slew of 183 ps at TT.

What the ECO did (``8_eco_route.log``)
--------------------------------------

::

    eco-route: clock_trunk_2_0 BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L
    eco-route: gen_tile_gate[0].tile_gate.gate ICGx5_ASAP7_75t_SL -> ICGx5_ASAP7_75t_L
    eco-route: gen_tile_gate[1].tile_gate.gate ICGx5_ASAP7_75t_SL -> ICGx5_ASAP7_75t_L
    eco-route: clock cells swapped: slow, tile registers (clk pin and 213.6646 ps inside): 523.6, 522.7, 511.9, 515.8, 523.2, 521.5, 519.9, 520.3
    eco-route: 8 port reset synchronisers on a buffer of their own
    eco-route: round 1, one more buffer for the synchronisers of ports 0, 1, 2, 3, 4, 5, 6, 7
    [INFO RSZ-0034] Found 366 slew violations.
    [INFO RSZ-0038] Inserted 348 buffers in 365 nets.
    [INFO RSZ-0051] Resized 132 instances: 36 up, 0 up match, 0 down, 96 VT
    [INFO RSZ-0032] Inserted 5 hold buffers.
    worst slack max -72.67          (nets that the ECO changed timed without wire)
    eco-route: 26561 cells kept, 479 changed, 6002 cells near them; 8858 nets to route again (8767 of the cells, the rest of 559 entries in the router's report)

Each port's synchroniser took a ``BUFx4`` beside it and, being still more than 25 ps early by
the ECO's own timing, a second one in series. That timing is optimistic for every net that
the ECO changed (those nets lose their extracted parasitics and are timed without wire until
the layout is extracted again; with placement estimates loaded as well, the first
``insert_buffer`` stopped on EST-0104), so the figures that count are the extracted ones
below. Setup repair by sizing and buffering gained nothing on the links (-72.67 ps before and
after it); the gain from -99.7 ps came from the slew repair's buffers, timed without wire.

A first try of the stage was stopped after 30 minutes in the incremental global route, which
without ``-allow_congestion`` and a bound on its rounds falls back to 50 rounds (the global
route stage sets both, after ``top-r1``); the stage now passes the same flags.

Detailed route
--------------

The incremental global route rerouted the 762 nets whose pins had changed; the 8,858 nets whose
wires were destroyed kept their guides from the database. The detailed router at 12 threads
then routed the whole top again from its first pass (track assignment over every guide, and
53,150 violations after pass 0 against 32,200 on ``top-r9``), and went on for 21 passes
(``TOP_ECO_ROUTE_END_ITER=20``) in 92 minutes::

    pass          0      1      2    3    4    5    6    7    8    9   10   11   12   13   14   15   16   17   18   19   20
    violations 53,150 2,493 1,529  718  662  606  579  534  508  495  469  371  278  234  215  193  187  256  187  183  182

The passes past the eighth, where ``top-r9`` stopped at 538, took the count down by two thirds.
Of the 182 left (``8_eco_route.drc.rpt``), 172 lie within 3 um of a tile's east or west edge
(shorts with the tile on M4 49, M6 35 and M2 31, M4 and M5 spacing 23 and 19, M4 end of line
11) and 10 are M6 shorts over the tiles.

Extracted
---------

::

    eco-route: extracted: slow, 1870 top registers on clk, 502.8 to 599.6 ps, mean 529.8 ps
    eco-route: extracted: slow, tile registers (clk pin and 213.6646 ps inside): 525.4, 524.1, 513.2, 519.6, 523.4, 522.2, 518.2, 519.2
    worst slack max -762.12
    tns max -32948.29
    worst slack min 1.72

Setup fell from -99.7 to -762.1 ps. The worst path (``gen_tile[5].tile/s3_out_flit[96]`` to
``gen_tile[1].tile/s3_in_flit[96]``) runs from the tile's output to ``wire4672``, a ``BUFx2``
that the slew repair put in the north band east of the pin (660 ps to its input, 282 ps
through it), and on to the link's two repeaters. The slew repair sized and placed its 348
buffers with the changed nets timed without wire, so each looked fast; extracted, 11 of their
inputs read between 1.64 and 2.07 ns of slew at SS. The tile pins' arrivals moved as the swap
study said (tiles 0 and 1 at 525.4 and 524.1 ps, the spread 12.2 ps).

The port reset synchronisers, each behind two buffers, read at SS (from the extracted layout,
in a scratch session): ports 4 and 3, near their leaf buffers, 520.2 and 532.7 ps; ports 5, 2,
7, 6, 0 and 1 584.2 to 599.6 ps, against the mean 529.8 ps and a window of 47.15 ps each side.
The leaf net itself delays the far ports by about 70 ps, so one buffer a port cannot put them
all in the window; the near ports need the second buffer and the far ones only one.

The layout of ``top-r10`` was not signed off: its setup is far worse than ``top-r9``'s. It
showed that more detailed-route passes close most of the edge violations, and what the slew
repair must not do.

Run top-r11: the same stage without slew and setup repair
---------------------------------------------------------

Run ``top-r11`` ran the stage again from ``7_eco`` of ``top-r9``, with slew and setup repair off
(the default ``TOP_ECO_REPAIR=0``) and each port's synchroniser behind the buffers that
``top-r10``'s extracted arrivals called for (the default ``TOP_ECO_SYNC_CHAIN``: two for ports 3
and 4, near their leaf buffers, one for the others)::

    make top-eco-route TOP_BUILD=build/top-v1 TILE_VIEWS=build/lef-v1 TOP_ROUTE_THREADS=7 \
      TOP_DROUTE_END_ITER=7 TOP_ECO_THREADS=13

From ``8_eco_route.log``::

    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco-route: 26668 cells kept, 18 changed, 564 cells near them; 1056 nets to route again (918 of the cells, the rest of 559 entries in the router's report)

With far fewer nets destroyed, the detailed router kept the rest of the wiring this time:
5,536 violations after pass 0 (53,150 on ``top-r10``), 74 minutes for 21 passes at 13 threads::

    pass          0      1    2    3    4    5    6    7    8    9   10   11   12   13   14   15   16   17   18   19   20
    violations 5,536 1,103  903  608  561  548  514  491  470  461  448  389  302  258  248  229  226  285  235  221  213

Of the 213 left (``8_eco_route.drc.rpt``), 201 lie within 3 um of a tile's east or west edge
(shorts with the tile on M4 56, M6 38 and M2 34; M4 and M5 spacing 30 and 18; M4 end of line 13)
and 12 are M6 shorts over the tiles. Fill placed again, then extracted::

    eco-route: extracted: slow, 1870 top registers on clk, 504.6 to 556.0 ps, mean 529.9 ps
    eco-route: extracted: slow, tile registers (clk pin and 213.6646 ps inside): 523.2, 521.7, 512.1, 516.1, 523.3, 521.6, 520.0, 520.3
    worst slack max -86.56
    tns max -4194.70
    worst slack min 2.82

Against ``top-r9``: setup -99.7 to -86.6 ps (the study's -86.6 ps), hold -0.00 to +2.82 ps at
FF, the tile pins' spread 19.5 to 11.2 ps at SS, every top register within 504.6 to 556.0 ps of
clock (port 4's synchroniser was at 454.4 ps), and 538 to 213 router violations. The TNS grew
from -3,923 to -4,195 ps: moving tiles 0 and 1 later takes slack from the paths out of them.
The slew misses at the link repeaters were not repaired. The GDS of ``8_eco_route`` was streamed
with the tile's GDS of ``tile-r5``; picture: ``top-r11.png`` (``make top-picture-route
TOP_BUILD=build/top-v1``). ``8_eco_route`` is the top's last stage since this run
(``TOP_FINAL``).

The tile clock study was run again with the committed scripts on ``7_eco`` of ``top-r9``
(``flow/top/study/clock_pins.tcl``, then ``clock_offsets.py``), with the same figures::

    offsets: best worst setup -85.4 ps with {'0': 14.3, '1': 14.3, '2': 4.4, '3': 7.4, '4': 0.0, '5': 0.0, '6': 3.3, '7': 3.0}
    setup -86.6 ps, hold 11.8 ps, tile pin spread 11.4 ps: clock_trunk_2_0:L gen_tile_gate[1].tile_gate.gate:L
    setup -86.6 ps, hold 11.8 ps, tile pin spread 11.6 ps: clock_trunk_2_0:L gen_tile_gate[0].tile_gate.gate:L gen_tile_gate[1].tile_gate.gate:L

The stage's default is the second set, chosen before the first was listed beside it; both give
the same worst setup.

Sign-off items on top-r11
-------------------------

``signoff run signoff/monrovia.toml -D top=build/top-v1 -D top_final=8_eco_route --only
slack,clocks,electrical,routing,lvs -j 14`` (no sign-off, by its own terms), stopped by a
45-minute bound after lvs, electrical and slack had reported; the console is in
``top-r11-signoff.txt``:

- ``lvs``: 4 shorts (14 on ``top-r9``): VDD and VSS each to three link nets, and two between a
  link net and a flit net; ``wells`` as on every top before (the ``tool:`` row).
- ``slack``: setup -86.6 ps in func and bist at SS, ``gen_tile[6].tile/s3_out_flit[147]`` to
  ``gen_tile[2].tile/s3_in_flit[147]``, 182 of 16,636 endpoints, 4.195 ns in all; 61 of 63 items
  pass, hold among them (+2.8 ps at FF).
- ``electrical``: 118 pins over the 0.32 ns slew limit at SS (``link_3623/A`` 0.413 ns), 7 at
  TT and FF (``wire3528/A`` 0.374 and 0.380 ns).
- ``clocks`` and ``routing`` had not reported; drc, ir and the other items were not run.

Full sign-off of top-r11
------------------------

``signoff run signoff/monrovia.toml -j 11`` with ``build/monrovia`` pointed at the build folder of
``top-r11`` ran every item in 87 minutes; the console is in ``top-r11-signoff-full.txt``. It
gives SIGNOFF FAIL, 24 items passed::

    FAIL  drc          3 of 4 items passed, 1794 s
            fail pending/*: nothing fails under the pending row monrovia:drc: remove the row
    OPEN  lvs          5 of 7 items passed, 2033 s
    OPEN  electrical   10 of 19 items passed, 2643 s
    OPEN  slack        61 of 63 items passed, 2643 s
    FAIL  clocks       24 of 25 items passed, 4263 s
            fail pending/*: nothing fails under the pending row monrovia:clocks: remove the row
    PASS  ir           2 of 2 items passed, 4472 s
    OPEN  routing      4 of 16 items passed, 5180 s
    SIGNOFF FAIL monrovia (not signed off): 24 passed; failed: drc, clocks; open: routing, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

- ``drc``: the judged rules pass on the 486 windows that the deck ran (0 markers; 407,437 in 19
  rules that stock blocks break too, not judged); the item failed only on its pending row, which
  was then removed.
- ``clocks``: every item passes: port skew of ``clk`` 23.7 ps at SS against 47.15 ps (40.2 ps at
  FF), clock slew 28.5 ps at TT against 60 ps on 1,955 pins; the item failed only on its pending
  row, which was then removed. The routing ECO's buffers for the port reset synchronisers closed
  it.
- ``ir``: 1.35% on VDD and 1.75% on VSS against 1.8%.
- ``lvs``, ``slack`` and ``electrical`` as in the stopped run above. ``routing``: 235 rule
  violations in the item's own count (Short on M2 46, M3 2, M4 57, M5 3, M6 59; spacing on M4 30,
  M5 18, M6 3; end of line on M4 13 and M6 2; end-of-line keep-out on M6 2), 218 of them within
  3 um of a tile's east or west edge and 17 over the tiles (counted from the item's list of
  locations), and 21 shorts.
- ``lvs:wells``, a ``tool:`` row, was tried again with signoff 1.6d and reports the same 1,392
  n-wells inside the tiles.
