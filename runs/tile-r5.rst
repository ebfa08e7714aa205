Tile: rebuilt on a new machine with short edge pins in its LEF (run tile-r5)
============================================================================

Run ``tile-r5`` took the tile from RTL to its final views on a new machine with ``make
tile-views`` (8 threads in global and detailed route, 4 elsewhere), with ``flow/tile/abstract.tcl``
changed so that the east and west link pins keep their length at the edge, 84 nm on M4 and 70 nm
on M6 (their windows in the M4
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

With short pins, the windows (the pin plus a pitch on each side) hold no routed metal of the tile
other than each pin's own net on its own track, which the LEF leaves out there; the same script
on the clocked tile (``make tile-cts-views``, before routing) wrote the same LEF byte for byte,
which is why run ``top-r7`` could start on it before this run ended (``runs/top-r7.rst``). The
three Liberty views are byte for byte those of ``tile-r4``. ``make tile-release`` wrote the LEF
into ``views/monrovia_tile``, and ``make tile-release-check`` passed on all four files.

Sign-off on ``7_eco`` (``signoff run signoff/monrovia_tile.toml -j 4 --record``; its last
item ended at 863 s, with the locked limits beside the checkout) passed; ``runs/signoff.csv`` did not
change::

    PASS  slack        30 of 30 items passed, 273 s
    PASS  ir           2 of 2 items passed, 726 s
    PASS  drc          3 of 3 items passed, 863 s
    SIGNOFF PASS monrovia_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The tile's sign-off does not read its LEF, so the abstract written again below leaves it
standing.

Abstract written again: windows of two pitches
----------------------------------------------

After run ``top-r7`` (``runs/top-r7.rst``) the windows' margin became two track pitches (96 nm on
M4, 128 nm on M6), since the obstruction counts as wide metal, 72 nm from which the spacing
tables want. ``make tile-views`` then redid only the abstract of the same routed tile
(``abstract_lef.log``)::

    abstract: M4 obstruction in 1265 rectangles around 912 pin windows, 0 shapes of the tile kept inside the windows
    abstract: M6 obstruction in 1265 rectangles around 912 pin windows, 0 shapes of the tile kept inside the windows
    abstract: 1824 edge pins on M4 M6
    abstract: M3 and M5 obstruction from 2.16 to 96.12 um
    abstract: windows of 2 track pitches around the edge pins

``make tile-release`` wrote that LEF into ``views/monrovia_tile``; it equals byte for byte the LEF
that run ``top-r9`` was built on (written beforehand from the same database into a folder of
its own, ``build/lef-v1``), and ``make tile-release-check`` passed on all four views.
