Power of the three workloads on top-r18 (run power-r7)
======================================================

Run ``power-r7`` ran the bench's full-load, partial and idle phases on a gate-level simulation of
both levels and reported power at TT with extracted parasitics at both levels, on the
link-register RTL: the top of run ``top-r18`` (``8_eco_route.v``, ``8_eco_route.spef``) and the
tile of ``tile-r9`` (``7_eco.v``, ``7_eco.spef``). Command (commit ``ec297c7``)::

    make power-workloads POWER_BUILD=build/power-r7 POWER_TOP_NETLIST=build/top-r18/8_eco_route.v POWER_TOP_SPEF=build/top-r18/8_eco_route.spef

From its summary (``build/power-r7/summary.txt``)::

    power at TT (mW)                  full   partial      idle
    standard cells                 177.002    58.516     7.272
      internal                      85.657    30.973     3.149
      switching                     90.493    26.573     3.117
      leakage                        0.852     0.970     1.007
      tiles                        129.118    44.461     4.189
      top                           47.883    14.055     3.083
    SRAM, 3 mW at 0.5 enables       48.000    12.000     0.000
    SRAM enables per cycle           8.000     2.000     0.000
    SRAM, Liberty view              47.776    47.773     2.062
    pins with activity (%)           99.98     99.98     99.98
    windows                              1         1        28
    cycles                            1000      1000       615
    PASS idle / full load standard-cell power 4.1% (at most 15%)
    PASS partial / full load standard-cell power 33.1% (at most 40%)

Against ``power-r6`` (``top-r11`` and ``tile-r3``, before the link registers) full-load
standard-cell power rose from 164.3 to 177.0 mW, all of it in the tiles (116.3 to 129.1 mW; the
tile has the link registers since, and the layout of ``tile-r9``; the rise was not taken apart
by cause); the top's share is unchanged at 47.9 mW. The
layout of ``top-r18`` keeps 157 router violations at the tiles' edges (``top-r18.rst``), whose
wires are in the extracted parasitics.
