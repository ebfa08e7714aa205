Tile: rebuilt on a new machine with short edge pins in its LEF (run tile-r5)
============================================================================

Run ``tile-r5`` took the tile from RTL to its final views on a new machine with ``make
tile-views`` (8 threads in global and detailed route, 4 elsewhere), with ``flow/tile/abstract.tcl``
changed so that the east and west link pins keep their 70 nm at the edge (their windows in the M4
and M6 obstruction stay, one track pitch around each pin). Synthesis to views took 45 minutes,
from 16:16 to 17:01 by the file dates. The routed tile came out as on ``tile-r3`` and ``tile-r4``::

    [INFO DRT-0199]   Number of violations = 9979.   (first pass; 974, 501, 6, 1, 0 after it)
    finish: extracted: clock at slow, 7907 registers, latency 222.7 to 263.6 ps, mean 241.8 ps, spread 40.9 ps
    worst slack max 8.25                             (7_eco.log, extracted)
    worst slack min 1.72

The abstract (``abstract_lef.log``)::

    abstract: M4 obstruction in 1265 rectangles around 912 pin windows, 0 shapes of the tile kept inside the windows
    abstract: M6 obstruction in 1265 rectangles around 912 pin windows, 0 shapes of the tile kept inside the windows
    abstract: 1824 edge pins on M4 M6
    check_views: 2654 ports, outline 98.28 x 95.04 um, 2680 Liberty pins at each corner

With short pins, the windows (70 nm plus a pitch on each side) hold no routed metal of the tile
other than each pin's own net on its own track, which the LEF leaves out there; the same script
on the clocked tile (``make tile-cts-views``, before routing) wrote the same LEF byte for byte,
which is why run ``top-r7`` could start on it before this run ended (``runs/top-r7.rst``). The
three Liberty views are byte for byte those of ``tile-r4``. ``make tile-release`` wrote the LEF
into ``views/monrovia_tile``, and ``make tile-release-check`` passed on all four files.
