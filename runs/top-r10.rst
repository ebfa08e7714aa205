Top: routing ECO on the routed layout of top-r9 (run top-r10)
=============================================================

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
